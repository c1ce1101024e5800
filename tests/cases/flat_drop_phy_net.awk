# Deliberate test bug: the partition's SPEF loses the net of its PHY input
# rx_data[0], as if that net had no wire. At the top the PHY port m0_rx_data[0]
# lies on the partition's pin, so the partition's SPEF is all that covers the
# net, and flat timing must then find it unannotated.

$1 == "*D_NET" { dropping = ($2 == "rx_data[0]" || ($2 in names && names[$2] == "rx_data[0]")) }
$1 ~ /^\*[0-9]+$/ && NF == 2 && $2 == "rx_data[0]" { names[$1] = $2 }
dropping && $1 == "*D_NET" { dropped++ }
dropping { if ($1 == "*END") { dropping = 0 } ; next }

{ print }

END {
  if (dropped == 0) {
    print "flat_drop_phy_net.awk: no net rx_data[0] found" > "/dev/stderr"
    exit 1
  }
}
