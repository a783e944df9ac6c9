# Clock wires estimated on M5 rather than at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Clock gates
# The RTL's ICGx1 drives a gated subtree along up to 100 um of the spine. Its slow edge made the
# gated branches of the first routed top arrive up to 116 ps after the mean, so every gate is built
# at ICGx4 before the tree.
foreach gate [get_cells -hierarchical * -filter "ref_name == ICGx1_ASAP7_75t_R"] {
  replace_cell $gate ICGx4_ASAP7_75t_R
}
utl::info FLW 974 "clock gates: [llength [get_cells -hierarchical * -filter {ref_name == ICGx4_ASAP7_75t_R}]] at ICGx4"
