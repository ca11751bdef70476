# the place-and-route tool's own netlist update pairs registers, blocks and
# ports by name, keeps every cell and wire whose signal it proves unchanged,
# places the new cells beside their pins, repairs the paths that the edit made
# late on the extracted parasitics of the unchanged wires, and routes them
# globally. Repair keeps to sizes, thresholds, rebuilt cones and buffers,
# because moving cells along late paths disturbs the frozen neighbours
update_layout -extract_args "-ext_model_file $::platform/rcx_patterns.rules" \
  -setup_margin $::setup_margin -repair_args {-sequence {size vt_swap remap buffer}} \
  $::env(ECO_SCAN_NETLIST)
set ::eco_layout_done 1
