source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# PATH GROUPS
# Groups are told apart by where they start or end, so that a path counts once. Top paths are those
# between the top's own registers and clock gates.
set flops [get_cells -filter "ref_name =~ SDFH*" *]
set gates [get_cells -filter "ref_name =~ ICG*" *]
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
set tile_inputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == input"]
set operand_pins [get_pins u_tile_*/op_*]
set control_pins {}
foreach pin $tile_inputs {
  if {![regexp {/(op_\w+|clk|scan_\w+)(\[\d+\])?$} [get_full_name $pin]]} {
    lappend control_pins $pin
  }
}
set groups [list \
  operand      [list -to $operand_pins] \
  tile_control [list -to $control_pins] \
  drain        [list -through [get_pins u_tile_*/drain_data*]] \
  sram_read    [list -through [get_pins -of_objects $srams -filter "direction == output"]] \
  sram_write   [list -to [get_pins -of_objects $srams -filter "direction == input"]] \
  port_input   [list -from [all_inputs -no_clocks]] \
  port_output  [list -to [all_outputs]] \
  top          [list -from [concat $flops $gates] -to [concat $flops $gates]]]

proc report_groups {groups title summary detail} {
  puts $summary "\n$title"
  puts $summary [format "%-13s %9s %11s %10s" group "WNS (ps)" "TNS (ps)" failing]
  foreach {name filter} $groups {
    # A search frees the paths of the one before, so each result is read before the next search.
    set wns ""
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$filter] {
      set slack [get_property $path slack]
      if {$wns eq "" || $slack < $wns} {
        set wns $slack
      }
    }
    set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 0 {*}$filter]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set line [format "%-13s %9s %11.1f %10d" $name [expr {$wns eq "" ? "-" : [format %.1f $wns]}] \
      $tns [llength $failing]]
    puts $summary $line
    utl::report $line

    set channel [open $detail a]
    puts $channel "\n#### $name, $title"
    close $channel
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
      -digits 1 {*}$filter >> $detail
  }
}

set summary [open $::env(REPORTS_DIR)/timing_groups.txt w]
set detail $::env(REPORTS_DIR)/timing_groups.rpt
close [open $detail w]
report_groups $groups "ideal clocks" $summary $detail

# AIMED TILE CLOCKS
# The tile's arcs count from its clock pin, so with ideal clocks its registers run one insertion delay
# behind the top's. The tree will bring the tile pins that much ahead, which is modelled here by a
# negative latency of the mean max_clock_tree_path of the tile's slow view.
set channel [open $::env(TILE_SLOW_LIB)]
set text [read $channel]
close $channel
if {![regexp {max_clock_tree_path.*?values\s*\(\s*"([^"]+)".*?values\s*\(\s*"([^"]+)"} $text -> rise fall]} {
  utl::error FLW 344 "The tile's slow view has no max_clock_tree_path arc."
}
set insertion [expr {($rise + $fall) / 2}]
set_clock_latency [expr {-$insertion}] [get_pins u_tile_*/clk]
report_groups $groups [format "tile clock pins %.1f ps ahead" $insertion] $summary $detail
close $summary
