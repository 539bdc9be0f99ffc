# Top netlist with one instance's cell swapped for another
# Fails with align_weak_buffer_spef.awk: the tile behind the buffer is clocked late

# Swap the cell on the instance's first line
$2 == instance && $3 ~ /^\(/ {
	sub(/^[[:space:]]*[^[:space:]]+/, " " cell)
	swapped++
}

{
	print
}

END {
	if (swapped != 1) {
		print "align_weak_buffer_netlist.awk: " instance " found " swapped + 0 " times, not once" > "/dev/stderr"
		exit 1
	}
}
