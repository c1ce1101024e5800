# Bad input for the leg-gate check (make link-switch-gates-bad): a setup
# margin of 1200 ps and a hold margin of 300 ps on both leg gates. An enable
# from a falling-edge flop has half a period before the next rising edge
# (500 ps at full rate, 1000 ps at half rate) and settles well within 300 ps
# of the falling edge, so every setup and hold check must come out negative
# and the stage must stop.
set_clock_gating_check -setup 1200 -hold 300 [get_cells {u_clock_switch.u_full_gate u_clock_switch.u_half_gate}]
