# SRAM clock, hold and gate timing

# Stop with a reason
proc fail {reason} {
    puts "sram_timing: FAIL $reason"
    exit 1
}

# Read the settings
# SRAM_RUN is a top's sign-off folder and SRAM_CORNER SS, TT or FF. The input hold is judged by
# sign-off at FF and the gate enables' setup at SS; both are reported at every corner.
foreach name {CORNER RUN TILE_VIEWS} {
    if {![info exists ::env(SRAM_$name)] || $::env(SRAM_$name) eq ""} {
        fail "SRAM_$name is not set"
    }
}
set corner $::env(SRAM_CORNER)
set run $::env(SRAM_RUN)
if {$corner ni {SS TT FF}} {
    fail "unknown corner $corner"
}
source [file join flow lib kit.tcl]
source [file join scripts sram_views.tcl]
set def [file join $run layout final.def]
set spef [file join $run parasitics $corner.spef]
set sdc [file join $run timing func $corner effective.sdc]
set tile_lib [file join $::env(SRAM_TILE_VIEWS) rast_tile_[string tolower $corner].lib]
set tile_lef [file join $::env(SRAM_TILE_VIEWS) rast_tile.lef]
foreach input [list $def $spef $sdc $tile_lib $tile_lef] {
    if {![file isfile $input]} {
        fail "$corner: missing input $input"
    }
}

# Find the views of the SRAMs that the layout places
if {[catch {sram_views $def lib} sram_libs]} {
    fail "$corner: $sram_libs"
}
if {[catch {sram_views $def lef} sram_lefs]} {
    fail "$corner: $sram_lefs"
}
puts "sram_timing: SRAM views [join [lmap lib $sram_libs { file rootname [file tail $lib] }] {, }]"

# Read one corner of the sign-off run
set process [dict get {SS SS FF FF TT TT} $corner]
foreach lib [kit_liberty $process {RVT LVT SLVT}] {
    read_liberty $lib
}
foreach lib $sram_libs {
    read_liberty $lib
}
read_liberty $tile_lib
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs {RVT LVT SLVT}] {
    read_lef $lef
}
foreach lef $sram_lefs {
    read_lef $lef
}
read_lef $tile_lef
read_def $def
read_spef $spef

# Take the constraints in the units that sign-off wrote them in
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $sdc
puts "SRAM timing: $run at $corner"

# Give the worst slack of a pin, or Inf where no path reaches it
proc pin_slack {pin kind} {
    set slack [get_property $pin [expr {$kind eq "min" ? "slack_min" : "slack_max"}]]
    expr {$slack eq "" || abs($slack) > 1e20 ? Inf : $slack}
}

# Tell whether a register launches the worst hold path into a pin
# The timer starts a register's path at its output pin. A path from a port starts at no cell.
proc register_driven {pin} {
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        return 0
    }
    set start [get_property [lindex $paths 0] startpoint]
    if {[catch {get_property $start instance} cell] || $cell eq ""} {
        return 0
    }
    expr {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]}
}

# Give the clock gate ahead of an SRAM's clock pin, through buffers, or nothing
proc clock_gate_of {clock_pin} {
    set pin $clock_pin
    for {set depth 0} {$depth < 8} {incr depth} {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return ""
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        if {[get_property $cell is_clock_gate]} {
            return $cell
        }
        if {![get_property $cell is_buffer]} {
            return ""
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return ""
}

# Find the SRAMs and the registers' clock pins
set arrivals {}
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match fakeram* [$master getName]]} {
        lappend rams [$inst getName]
        continue
    }
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set arrival [get_property [get_pins [[$inst findITerm CLK] getName /]] arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e20} {
        lappend arrivals $arrival
    }
}
if {![llength $rams]} {
    fail "$corner: found no SRAM (fakeram*) in $def"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "registers: %d clock pins, late mean %.1f ps" [llength $arrivals] [expr {$mean * 1000}]]

# Report each SRAM's clock against the registers' mean, its input hold and its gate's enable setup
# The hold counts the register-driven inputs alone; a tied or untimed input has no hold to keep.
set worst_hold Inf
set worst_enable Inf
set short 0
set inputs 0
set masters {}
set master_inputs {}
foreach name $rams {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set clock [get_pins $name/clk]
    set lead [expr {($mean - [get_property $clock arrival_max_rise]) * 1000}]
    set hold Inf
    set count 0
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] ne "input" || [get_name $pin] eq "clk" || ![register_driven $pin]} continue
        set slack [pin_slack $pin min]
        incr count
        if {$slack < 0} {
            incr short
        }
        set hold [expr {min($hold, $slack)}]
    }
    incr inputs $count
    dict incr masters $master
    dict lappend master_inputs $master $count
    set worst_hold [expr {min($worst_hold, $hold)}]
    set gate [clock_gate_of $clock]
    if {$gate eq ""} {
        set enable "none, no clock gate"
    } else {
        set enable_slack [pin_slack [get_pins [get_full_name $gate]/ENA] max]
        set worst_enable [expr {min($worst_enable, $enable_slack)}]
        set enable [format "%+.1f ps" [expr {$enable_slack * 1000}]]
    }
    puts [format "%s: clock %.1f ps ahead of the registers' mean, input hold %+.1f ps, gate enable setup %s" \
        $name $lead [expr {$hold * 1000}] $enable]
}
dict for {master count} $masters {
    set counts [dict get $master_inputs $master]
    puts [format "%s: %d SRAMs, %d register-driven inputs (%s)" $master $count [tcl::mathop::+ {*}$counts] [join $counts ", "]]
}
if {$inputs == 0} {
    fail "$corner: no register-driven input at any of the [llength $rams] SRAMs"
}
puts [format "SRAM inputs: %d, worst hold %+.1f ps, %d short of hold" $inputs [expr {$worst_hold * 1000}] $short]
set enable_figure none
if {$worst_enable != Inf} {
    set enable_figure [format %+.1f [expr {$worst_enable * 1000}]]
}
puts [format "SRAM_TIMING %s srams %d inputs %d worst_hold_ps %+.1f short %d worst_enable_setup_ps %s" $corner \
    [llength $rams] $inputs [expr {$worst_hold * 1000}] $short $enable_figure]
puts "sram_timing: $corner: [llength $rams] SRAMs, $inputs register-driven inputs reported"
