# Placement blockages lifted before filling
# The blockages under the spine's M7 straps only keep logic away from the stack pads. Filler cells must
# still close every row, or the n-wells between two blockages reach no tap.
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr lifted
}
utl::info FLW 233 "fill_pre: $lifted placement blockages lifted"
