from .band import band_run

LANES = 4


def top_run(lanes, lines, rank, flow_shift, solve=None):
    if len(lanes) != LANES:
        raise ValueError(f"expected {LANES} lanes, got {len(lanes)}")
    if solve is None:
        from .solver import solve
    return [band_run(beats, lines, rank, flow_shift, solve) for beats in lanes]


def top_flow(lanes, lines, rank, flow_shift, solve=None):
    return [run.flow for run in top_run(lanes, lines, rank, flow_shift, solve)]
