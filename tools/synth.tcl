# gatesyn tools/synth.tcl NAME=VALUE.. SOURCES..
# names: top, out, kit, stack, sdc, sdc_dir, resets, threads, effort, include (repeatable)

set settings [dict create threads 8 effort high resets {} include {}]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
        if {$name eq "include"} {
            dict lappend settings include $value
        } else {
            dict set settings $name $value
        }
    } else {
        lappend sources $word
    }
}
foreach name {top out kit stack sdc sdc_dir} {
    if {![dict exists $settings $name]} {
        error "synth.tcl: $name=VALUE is missing"
    }
}
if {![llength $sources]} {
    error "synth.tcl: no sources"
}
foreach name [dict keys $settings] {
    set $name [dict get $settings $name]
}
file mkdir $out $out/eq/in

set_thread_count $threads

# libraries: slow corner, LVT before SLVT, the bank macro last
set lib_dir $kit/lib/NLDM
set libraries {}
foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "synth.tcl: [llength $found] libraries for $group $flavor SS in $lib_dir"
        }
        lappend libraries {*}$found
    }
}
lappend libraries $lib_dir/fakeregfile_64x64.lib
foreach library $libraries {
    read_liberty $library
}

# wires of the reduced stack
read_lef $stack/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeregfile_64x64.lef
flow_source $stack/setRC.tcl

# The platform's own bars, then the scan flops and clock gates that layout
# and the RTL place, then every register or latch with no scan twin.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*
}
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# SLVT twins count this share larger than LVT, which holds their share down
# to where timing needs them.
set slvt_price 0.04
set_layout_estimate -figures [list leak_price $slvt_price]

# registers pair by name with the RTL and keep its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[llength $resets]} {
    set_reset_inputs [split $resets ,]
}

set rtl_options [list -top $top]
foreach folder $include {
    lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$sources
read_sdc -read_dir $sdc_dir $sdc

# The clock gates that the RTL instantiates stay, whatever their enable.
# Registers ($_DFF_P_ and the like) have no cell yet and are passed over.
set gates [lmap cell [get_cells -hierarchical -filter "is_hierarchical == false"] {
    if {[string match {*$_*} [get_full_name $cell]]} continue
    if {[get_property $cell ref_name] ne "ICGx1_ASAP7_75t_L"} continue
    set cell
}]
if {![llength $gates]} {
    error "synth.tcl: no instantiated clock gate found"
}
set_dont_touch $gates

synthesize -effort $effort -stages $out/eq/in/stages

# netlist and reports
write_netlist -flat $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt
report_check_types > $out/electrical.txt
write_register_record -flat $out/registers.tsv

# Registers, clock gates and macros count by their names. Logic counts
# with the module whose registers it feeds, or as shared where it feeds
# several, and the rest (inverters before the outputs, ties) with the top.
proc module_of {name top} {
    set parts [split $name .]
    set depth [lsearch -regexp $parts {^u_}]
    expr {$depth < 0 ? $top : [join [lrange $parts 0 $depth] .]}
}

set columns {cells registers clock_gates macros logic LVT SLVT}
set totals [dict create]
set rows [dict create]
set owner [dict create]
set sequential [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set flavor [expr {[string match *_ASAP7_75t_SL $master] ? "SLVT" : [string match *_ASAP7_75t_L $master] ? "LVT" : ""}]
    if {$flavor eq ""} {
        set kind macros
    } elseif {[string match {DFF*} $master]} {
        set kind registers
    } elseif {[string match {ICG*} $master]} {
        set kind clock_gates
    } else {
        set kind logic
    }
    dict set owner $name [list $kind $flavor]
    if {$kind ne "logic"} {
        dict lappend sequential [module_of $name $top] $cell
    }
}
dict for {module cells} $sequential {
    set pins [get_pins -of_objects $cells -filter "direction == input"]
    set pins [lmap pin $pins {
        if {[lindex [split [get_full_name $pin] /] end] in {CLK rclk wclk}} continue
        set pin
    }]
    foreach cell [get_fanin -to $pins -only_cells] {
        set name [get_full_name $cell]
        lassign [dict get $owner $name] kind flavor place
        if {$kind ne "logic"} continue
        if {$place eq ""} {
            dict set owner $name [list $kind $flavor $module]
        } elseif {$place ne $module} {
            dict set owner $name [list $kind $flavor shared]
        }
    }
}
dict for {name entry} $owner {
    lassign $entry kind flavor place
    if {$kind ne "logic"} {
        set place [module_of $name $top]
    } elseif {$place eq ""} {
        set place $top
    }
    foreach column [list cells $kind {*}$flavor] {
        dict incr totals $column
        if {![dict exists $rows $place $column]} {
            dict set rows $place $column 0
        }
        dict set rows $place $column [expr {[dict get $rows $place $column] + 1}]
    }
}
set channel [open $out/cells_by_module.txt w]
puts $channel [format "%-22s %7s %9s %11s %6s %6s %7s %7s" module {*}$columns]
foreach module [lsort -dictionary [dict keys $rows]] {
    set values [lmap column $columns {expr {[dict exists $rows $module $column] ? [dict get $rows $module $column] : 0}}]
    puts $channel [format "%-22s %7d %9d %11d %6d %6d %7d %7d" $module {*}$values]
}
set values [lmap column $columns {expr {[dict exists $totals $column] ? [dict get $totals $column] : 0}}]
puts $channel [format "%-22s %7d %9d %11d %6d %6d %7d %7d" total {*}$values]
close $channel

set cells [expr {[dict get $totals LVT] + [dict get $totals SLVT]}]
set slvt_share [expr {100.0 * [dict get $totals SLVT] / max($cells, 1)}]
set channel [open $out/cells_by_vt.txt w]
puts $channel [format "%-8s %8s %8s" flavor cells share]
foreach flavor {LVT SLVT} {
    set count [dict get $totals $flavor]
    puts $channel [format "%-8s %8d %7.1f%%" $flavor $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $channel [format "%-8s %8d" macros [dict get $totals macros]]
puts $channel "slvt_price $slvt_price"
close $channel

# equivalence: the reference and the job, with the inputs one folder below
write_reference -findings $out/eq/in/$top.ref.found $out/eq/in/$top.ref.v
file copy -force $out/$top.v $out/eq/in/$top.v
set kinds {}
set channel [open $out/eq/in/$top.ref.found r]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)} $line -> kind]} {
        lappend kinds $kind
    }
}
close $channel
set golden_x free
foreach kind {x undriven full_case parallel_case} {
    if {$kind in $kinds} {
        set golden_x dont_care
    }
}
set clocks [lmap clock [get_clocks *] {get_property $clock name}]
set channel [open $out/eq/$top.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/$top.ref.v', 'in/$top.ref.v.boxes'\]"
puts $channel "  - \['in/$top.v', 'in/$top.ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
puts $channel "control_rule: off"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 3600"
puts $channel "report_json: '$top.report.json'"
puts $channel "log_file: '$top.log'"
close $channel

if {$slvt_share > 35.0} {
    puts stderr "synth.tcl: SLVT is [format %.1f $slvt_share]% of cells, above 35%"
    exit 1
}
