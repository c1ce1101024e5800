# Renames one PHY input in a Liberty view of the top, as a view written from a
# stale netlist would have it.
{ sub(/pin\("m1_rx_valid"\)/, "pin(\"m1_rx_vld\")") }
{ print }
