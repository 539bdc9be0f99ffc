# Top netlist without one buffer instance
# Fails: the top's SPEF names the pins of a cell that the netlist no longer has

# Drop the statement of the instance, from its first line to the closing parenthesis
$2 == instance && $3 ~ /^\(/ {
	skipping = 1
}
skipping {
	if ($0 ~ /\);[[:space:]]*$/) {
		skipping = 0
	}
	next
}
{
	print
}
