# Flat split with the top's part of some ports' setup paths made longer
# Fails: the derived budget leaves the tile less than its own part
# The target gives the port names in ports (bits included) and the extra delay in longer.

BEGIN {
	FS = OFS = "\t"
}

# Find the columns by the header
NR == 1 {
	for (field = 1; field <= NF; field++) {
		column[$field] = field
	}
	print
	next
}

# Lengthen the top's part and take it from the slack
$column["check"] == "setup" && ($column["port"] == ports || index($column["port"], ports "[") == 1) {
	$column["outside"] = sprintf("%.1f", $column["outside"] + longer)
	$column["slack"] = sprintf("%.1f", $column["slack"] - longer)
	changed++
}

{
	print
}

END {
	if (!changed) {
		print "flat_budgets_long_top.awk: no setup row of " ports > "/dev/stderr"
		exit 1
	}
}
