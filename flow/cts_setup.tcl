# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um; the tree's trunks route on M5, which has 19.
set_wire_rc -clock -layer M5

# PORT BUFFERS
# The placement's port buffers pass over clock inputs and inputs under case analysis. The level
# names these in PORT_BUFFERS, and each gets a buffer here, ahead of the tree.
if {[info exists ::env(PORT_BUFFERS)]} {
  foreach port [get_ports $::env(PORT_BUFFERS)] {
    set stem "port_[regsub -all {[][]} [get_name $port] _]"
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] \
      -buffer_name $stem -net_name $stem]
    set_dont_touch $buffer
  }
}
