# Output port without an output delay
# Fails: stray_output
# Fails: constraints leave endpoints or registers untimed

source [file join flow rast_tile setup.tcl]
read_db $::env(CHECK_DB)
read_constraints $func_sdc

# Add an output port behind a buffer on a chained flop's output
set block [ord::get_db_block]
set flop [lindex [scan_flops] 0]
set source [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] stray_buffer]
[$source findITerm A] connect [[$flop findITerm QN] getNet]
set output_net [odb::dbNet_create $block stray_output]
[$source findITerm Y] connect $output_net
set port [odb::dbBTerm_create $output_net stray_output]
$port setIoType OUTPUT
puts "Added the output port stray_output behind [$flop getName]"
check_constrained
