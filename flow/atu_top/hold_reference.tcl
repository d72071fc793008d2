# Hold reference of the core inputs
#
# With both corners loaded, the constraints take as reference the register nearest the mean
# arrival at both. Once the gated branches carry their delay buffers, that register can sit
# well after the fast corner's mean, and hold repair then passes input paths that sign-off,
# one corner at a time, fails (-10.8 ps at FF into the request port's beat registers).
# The minimum input delays count from the register nearest the fast corner's mean instead.
proc set_input_hold_reference {stage} {
  set arrivals [::clock_arrival::sinks clk]
  set fast_corner ""
  set fast_mean 1e9
  dict for {corner pins} $arrivals {
    set mean [::clock_arrival::mean $pins]
    if {$mean < $fast_mean} {
      set fast_corner $corner
      set fast_mean $mean
    }
  }
  set reference ""
  set nearest 1e9
  dict for {pin latency} [dict get $arrivals $fast_corner] {
    if {abs($latency - $fast_mean) < $nearest} {
      set reference $pin
      set nearest [expr {abs($latency - $fast_mean)}]
    }
  }
  utl::info FLW 973 "$stage: hold budgets of the core inputs from [get_full_name $reference], nearest\
    the mean arrival of corner $fast_corner ([format %.1f $fast_mean])"
  set_input_delay -min 0 -clock clk -reference_pin $reference \
    [get_ports {req_valid* req_data* req_addr* req_op* req_lane* req_age* rst_n}]
  set_input_delay -min 0 -clock clk -reference_pin $reference \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
}
