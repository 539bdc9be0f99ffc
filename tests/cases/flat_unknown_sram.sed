# Top netlist whose result buffers name an SRAM master that the kit lacks
# Fails: the check finds no timing view for the master, which would otherwise link as an empty box
/\\u_res_collect\./s/^\( *\)fakeram_256x128 /\1fakeram_256x999 /
