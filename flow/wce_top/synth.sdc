# Synthesis needs only the core period. The mode constraints in
# constraints/wce_top/ are read by every later stage.
create_clock -name core_clk -period 1000 [get_ports core_clk]
