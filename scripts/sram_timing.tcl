# SRAM clock, hold and gate timing

source [file join flow lib kit.tcl]

# Read one corner of a sign-off run
set corner $::env(SRAM_CORNER)
set run $::env(SRAM_RUN)
set process [dict get {SS SS FF FF TT TT} $corner]
foreach lib [kit_liberty $process {RVT LVT SLVT}] {
    read_liberty $lib
}
read_liberty [file join $kit_lib_dir fakeram_256x128.lib]
read_liberty [file join $::env(SRAM_TILE_VIEWS) rast_tile_[string tolower $corner].lib]
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs {RVT LVT SLVT}] {
    read_lef $lef
}
read_lef [file join $kit_lef_dir fakeram_256x128.lef]
read_lef [file join $::env(SRAM_TILE_VIEWS) rast_tile.lef]
read_def [file join $run layout final.def]
set spef [file join $run parasitics $corner.spef]

read_spef $spef

# Take the constraints in the units that sign-off wrote them in
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc [file join $run timing func $corner effective.sdc]
puts "SRAM timing: $run at $corner"

# Give the worst slack of a pin, or Inf where no path reaches it
proc pin_slack {pin kind} {
    set slack [get_property $pin [expr {$kind eq "min" ? "slack_min" : "slack_max"}]]
    expr {$slack eq "" || abs($slack) > 1e20 ? Inf : $slack}
}

# Report each SRAM's clock against the registers' mean, its input hold and its gate's enable setup
set arrivals {}
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fakeram_256x128"} {
        lappend rams [$inst getName]
        continue
    }
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set arrival [get_property [get_pins [[$inst findITerm CLK] getName /]] arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e20} {
        lappend arrivals $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "registers: %d clock pins, late mean %.1f ps" [llength $arrivals] [expr {$mean * 1000}]]
set worst_hold Inf
set short 0
set inputs 0
foreach name $rams {
    set clock [get_pins $name/clk]
    set lead [expr {($mean - [get_property $clock arrival_max_rise]) * 1000}]
    set hold Inf
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] ne "input" || [get_name $pin] eq "clk"} continue
        set slack [pin_slack $pin min]
        incr inputs
        if {$slack < 0} {
            incr short
        }
        set hold [expr {min($hold, $slack)}]
    }
    set worst_hold [expr {min($worst_hold, $hold)}]
    set enable Inf
    set enable_pin [get_pins -quiet [regsub {u_ram$} $name u_clock_gate.u_icg]/ENA]
    set enable [expr {$enable_pin eq "" ? "none, no clock gate" : [format "%+.1f ps" [expr {[pin_slack $enable_pin max] * 1000}]]}]
    puts [format "%s: clock %.1f ps ahead of the registers' mean, input hold %+.1f ps, gate enable setup %s" \
        $name $lead [expr {$hold * 1000}] $enable]
}
puts [format "SRAM inputs: %d, worst hold %+.1f ps, %d short of hold" $inputs [expr {$worst_hold * 1000}] $short]
