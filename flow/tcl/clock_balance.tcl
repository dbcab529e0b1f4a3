# TILE CLOCK BALANCE
# A tile's registers see the clock at its pin plus the mean arrival that its clock summary states
# (flow/tcl/clock_summary.tcl). The tree builder balances that only roughly, so a tile whose registers
# come early against the mean of all registers, the tiles' included, as sign-off measures it, gets
# buffers ahead of its clock pin until it lies within the tolerance (flow/tcl/port_balance.tcl). Late
# arrivals at the slow corner are compared throughout.
source flow/tcl/port_balance.tcl
balance_tile_clocks $tile_clock_tolerance $tile_clock_rounds -placement

# PORT REGISTER BALANCE
# Late port register groups are hung on a near tile clock pin through delay buffers, and early port
# registers get delay buffers on their leaf nets (flow/tcl/port_balance.tcl), with parasitics
# estimated from placement after each step.
balance_port_registers port_clock_delay $port_clock_tolerance $port_clock_rounds -placement \
  [expr {[info exists port_clock_late_reach] ? $port_clock_late_reach : 0}]
