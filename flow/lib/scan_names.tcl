# SCAN BUFFER NAMES
# The SPEF writer escapes the brackets in the names of the scan ports' buffers and their nets, which its
# reader then fails to match. Those names lose their brackets.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(scan_(?:in|out))\[(\d+)\](_buffer)$} [$inst getName] -> port bit suffix]} {
    $inst rename "${port}_${bit}${suffix}"
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^(scan_(?:in|out))\[(\d+)\](_buffer)$} [$net getName] -> port bit suffix]} {
    $net rename "${port}_${bit}${suffix}"
  }
}
