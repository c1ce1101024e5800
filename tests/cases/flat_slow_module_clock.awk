# Deliberate test bug: the root net of the partition's module clock tree
# (module_clock, at the test mux output) gets a hundred times its extracted
# resistance, so every module-domain register is clocked late.

$1 == "*NAME_MAP" { in_map = 1 }
in_map && $1 == "*PORTS" { in_map = 0 }
in_map && $2 == "module_clock" { root = $1 }

$1 == "*D_NET" { in_root = (root != "" && $2 == root) }
in_root && $1 == "*RES" { in_resistance = 1; print; next }
in_resistance && $1 == "*END" { in_resistance = 0; in_root = 0 }
in_resistance && NF == 4 { $4 = $4 * 100; changed++ }

{ print }

END {
  if (changed == 0) {
    print "flat_slow_module_clock.awk: no resistance of module_clock found" > "/dev/stderr"
    exit 1
  }
}
