# Lengthen one net of a SPEF

# Find the net's index in the name map, if the SPEF has one
$1 == "*NAME_MAP" {
  mapping = 1
}
mapping && $1 ~ /^\*[0-9]+$/ && $2 == net {
  alias = $1
}
mapping && $1 ~ /^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET)$/ {
  mapping = 0
}

# Scale the net's total, node capacitances and resistances
$1 == "*D_NET" {
  inside = ($2 == net || ($2 == alias && alias != ""))
  section = ""
  if (inside) {
    $3 *= scale
    found = 1
  }
}
inside && $1 == "*END" {
  inside = 0
}
inside && ($1 == "*CONN" || $1 == "*CAP" || $1 == "*RES") {
  section = $1
}
inside && (section == "*CAP" || section == "*RES") && $1 ~ /^[0-9]+$/ {
  $NF *= scale
}
{
  print
}

END {
  if (!found) {
    print "timing_long_wire: no net " net > "/dev/stderr"
    exit 1
  }
}
