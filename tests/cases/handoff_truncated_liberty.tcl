# Top hand-off with the tile's slow view cut short
# Fails: view
# Session: haro_rast func SS

# Replace the link by the first half of the file
# The link is removed before the copy is written, so the hand-off it points to is untouched.
set view [file join $::env(CASE_COPY) rast_tile rast_tile_ss.lib]
set file [open $view]
set text [read $file]
close $file
file delete $view
set file [open $view w]
puts -nonewline $file [string range $text 0 [expr {[string length $text] / 2}]]
close $file
puts "Cut $view to half its length"
