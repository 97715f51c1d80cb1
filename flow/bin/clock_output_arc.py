#!/usr/bin/env python3
# usage: clock_output_arc.py IN.lib OUT.lib SOURCE OUTPUT
import re
import sys


class Group:
    def __init__(self, head):
        self.head = head
        self.items = []

    def kind(self):
        return self.head.strip().split("(")[0].strip()

    def argument(self):
        match = re.search(r'\(\s*"?([^")]*)"?\s*\)', self.head)
        return match.group(1) if match else ""

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind() == kind]

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r'\s*%s\s*:\s*"?([^";]*)"?\s*;' % key, item)
                if match:
                    return match.group(1)
        return None

    def lines(self):
        out = [self.head]
        for item in self.items:
            out.extend(item.lines() if isinstance(item, Group) else [item])
        return out


def parse(text):
    root = Group("")
    stack = [root]
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.endswith("{"):
            group = Group(line)
            stack[-1].items.append(group)
            stack.append(group)
        elif stripped == "}":
            stack[-1].items.append(line)
            stack.pop()
            if not stack:
                raise SystemExit("unbalanced braces")
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        raise SystemExit("unbalanced braces at the end")
    return root


def pins(group):
    for item in group.items:
        if isinstance(item, Group):
            if item.kind() == "pin":
                yield item
            else:
                yield from pins(item)


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: clock_output_arc.py IN.lib OUT.lib SOURCE OUTPUT")
    view, out, source, output = sys.argv[1:]
    with open(view) as file:
        root = parse(file.read())

    found = [pin for pin in pins(root) if pin.argument() == output]
    if len(found) != 1:
        raise SystemExit("%s: %d pins named %s" % (view, len(found), output))
    pin = found[0]

    # CLOCK OUTPUT ARC
    # The timing model gives a clock that leaves by an output a rising and a falling edge arc, each with a
    # cross term half a period off, and an edge arc passes no clock. One plain arc takes the rise of the
    # first and the fall of the second, so that the clock passes through the view.
    edges = {}
    for timing in pin.groups("timing"):
        if timing.attribute("related_pin") != source:
            raise SystemExit("%s: %s has an arc from %s" % (view, output, timing.attribute("related_pin")))
        edges[timing.attribute("timing_type")] = timing
    if sorted(edges) != ["falling_edge", "rising_edge"]:
        raise SystemExit("%s: %s has arcs %s, not one rising and one falling edge" % (view, output, sorted(edges)))
    rising = {table.kind(): table for table in edges["rising_edge"].groups("cell_rise") + edges["rising_edge"].groups("rise_transition")}
    falling = {table.kind(): table for table in edges["falling_edge"].groups("cell_fall") + edges["falling_edge"].groups("fall_transition")}
    if len(rising) != 2 or len(falling) != 2:
        raise SystemExit("%s: %s lacks a delay or transition table" % (view, output))

    plain = edges["rising_edge"]
    closing = plain.items[-1]
    indent = closing[: len(closing) - len(closing.lstrip())] + "  "
    plain.items = [
        '%srelated_pin : "%s";' % (indent, source),
        "%stiming_sense : positive_unate;" % indent,
        rising["cell_rise"],
        rising["rise_transition"],
        falling["cell_fall"],
        falling["fall_transition"],
        closing,
    ]
    pin.items.remove(edges["falling_edge"])

    with open(out, "w") as file:
        file.write("\n".join(root.lines()[1:]) + "\n")


if __name__ == "__main__":
    main()
