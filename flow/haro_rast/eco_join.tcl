# Top metal-only ECO database

# Read the design with the changed nets' new wiring and write it as the stage's database
source [file join flow haro_rast setup.tcl]
read_def $::env(ECO_DEF)

# Keep the route stage's layers in the database, which DEF does not carry
set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $::env(STAGE_OUTPUT)
