# Final report preparation

# Give M8 and M9 the extraction rules' resistance
# The platform leaves both at zero, and the grid's straps on them then stop the
# IR analysis of the final report (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename nets that share an instance's name
# insert_buffer numbers new instances and new nets from separate counters, so
# a split clock buffer's net can carry another buffer's name. A SPEF reader
# then takes that net's nodes (name:N) for the instance's pins and drops its
# parasitics, which left 275 nets unannotated in run r16.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 995 "final: $renamed nets renamed apart from instances"
