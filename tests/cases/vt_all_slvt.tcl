# Vt mix case: every cell swapped to SLVT
# Fails: vt_mix

set block_name $::env(BLOCK)
source [file join flow $block_name setup.tcl]
read_db $::env(CHECK_DB)

# Swap each logic cell to its SLVT twin
# The spare cells are dont_touch and keep their RVT.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} continue
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr swapped
}
puts "vt_all_slvt: $swapped cells swapped"
write_db $::env(CASE_DB)
