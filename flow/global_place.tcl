# Global placement wrap-up

# Buffer scan_en at its port. The functional constraints hold it by case
# analysis, so the flow's port buffering passes it by.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$scan_enable getName] \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# Connect the supply pins of the buffers added in this stage
global_connect
