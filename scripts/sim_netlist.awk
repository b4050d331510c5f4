# read the netlist twice: [TIE_RESET=INSTANCE] awk -f scripts/sim_netlist.awk NETLIST NETLIST
# renames instances named like a net, which simulators refuse, drops fill cells,
# which have no model, and with TIE_RESET holds that instance's reset pin high
BEGIN {
  tie = ENVIRON["TIE_RESET"]
}

NR == FNR {
  if ($1 == "wire") {
    sub(/;$/, "", $2)
    wires[$2] = 1
  }
  next
}

$1 ~ /^sg13g2_fill_/ && $3 == "();" {
  next
}

$1 ~ /^(sg13g2|RM_IHP)/ && ($2 in wires) {
  $2 = $2 "_cell"
}

tie != "" && $1 ~ /^sg13g2_/ && $2 == tie {
  tying = 1
  found = 1
}

tying && /\.RESET_B\(/ {
  sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'b1)")
  tying = 0
}

{
  print
}

END {
  if (tie != "" && !found) {
    print "no instance " tie > "/dev/stderr"
    exit 1
  }
}
