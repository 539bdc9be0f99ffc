# SPEF with one instance's cell renamed, to match a netlist in which that cell was swapped
# Fails with align_weak_buffer_netlist.awk: the tile behind the buffer is clocked late

# Find the instance's index in the name map
$1 ~ /^\*[0-9]+$/ && $2 == instance {
	index_name = $1
}

# Rename the cell on each of the instance's connections
$1 == "*I" {
	pin = $2
	split_at = match(pin, /:[^:]*$/)
	owner = substr(pin, 1, split_at - 1)
	if (owner == instance || (index_name != "" && owner == index_name)) {
		for (field = 3; field < NF; field++) {
			if ($field == "*D") {
				$(field + 1) = cell
				renamed++
			}
		}
	}
}

{
	print
}

END {
	if (!renamed) {
		print "align_weak_buffer_spef.awk: no connection of " instance " found" > "/dev/stderr"
		exit 1
	}
}
