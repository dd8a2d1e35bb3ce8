# Cut scan chain link

# Run as: awk -v chain=C -v position=P -f cut_link.awk DESCRIPTION NETLIST > CUT_NETLIST
# The flop at position P of chain C keeps its scan data pin open, so that the chain is broken there.

# Find the flop in the chain description
FNR == NR {
  if ($1 == chain && $2 == position && $3 == "flop") {
    victim = $5
    gsub(/\\/, "", victim)
  }
  next
}

# Open the scan data pin of that flop
$1 ~ /^sg13g2_sdf/ {
  name = $2
  sub(/^\\/, "", name)
  inside = (victim != "" && name == victim)
}
inside && /\.SCD\(/ {
  sub(/\.SCD\([^)]*\)/, ".SCD()")
  cuts++
}
/\);[ \t]*$/ {
  inside = 0
}
{
  print
}

END {
  if (victim == "") {
    print "cut_link: no flop at position " position " of chain " chain > "/dev/stderr"
    exit 1
  }
  print "cut_link: scan data pin of " victim " opened, " cuts + 0 " cut" > "/dev/stderr"
  exit (cuts == 1 ? 0 : 1)
}
