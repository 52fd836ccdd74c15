# ============================================================================
# views_check.tcl    Read-back of the hand-off views
# ============================================================================

set failures 0
proc verdict {passed message} {
  global failures
  if {$passed} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {VIEW_DIR VIEW_CHECK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set views $::env(VIEW_DIR)
set check $::env(VIEW_CHECK)
if {$check ni {layout SS TT FF}} {
  stop "VIEW_CHECK must be layout, SS, TT or FF, not $check"
}
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Ports of the netlist view
# ----------------------------------------------------------------------------

set netlist $views/ctx_cache.v
if {![file isfile $netlist]} {
  stop "$netlist does not exist"
}
set source [open $netlist]
set text [read $source]
close $source

# Port bits by name, in declaration order
set ports {}
foreach {- direction range name} [regexp -all -inline -line \
    {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $text] {
  if {$range eq ""} {
    dict set ports $name [list $direction 1]
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    dict set ports $name [list $direction [expr {abs($high - $low) + 1}] $high $low]
  }
}
unset text
set bits {}
dict for {name port} $ports {
  if {[lindex $port 1] == 1 && [llength $port] == 2} {
    lappend bits $name
  } else {
    lassign $port - - high low
    for {set i [expr {min($high, $low)}]} {$i <= max($high, $low)} {incr i} {
      lappend bits "$name\[$i\]"
    }
  }
}
set bits [lsort $bits]
puts "INFO  netlist ports: [dict size $ports] ports, [llength $bits] bits"
if {[llength $bits] == 0} {
  stop "$netlist declares no ports"
}

# ----------------------------------------------------------------------------
# Layout: abstract LEF and netlist read back
# ----------------------------------------------------------------------------

if {$check eq "layout"} {
  if {![info exists ::env(VIEW_DIE)] || [llength $::env(VIEW_DIE)] != 4} {
    stop "VIEW_DIE must hold the die's four coordinates"
  }
  lassign $::env(VIEW_DIE) x0 y0 x1 y1

  # The netlist links against the kit's cells and macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_128x64.lef
  read_verilog $netlist
  link_design ctx_cache
  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  puts "INFO  netlist linked: $instances instances, $macros macros"
  verdict [expr {$macros == 18}] "netlist holds $macros SRAM macros (18 expected)"

  # The abstract goes into a database of its own, because its macro has the
  # netlist's module name.
  set lef $views/ctx_cache.lef
  if {![file isfile $lef]} {
    stop "$lef does not exist"
  }
  set abstract [odb::dbDatabase_create]
  odb::read_lef $abstract $platform/lef/asap7_tech_1x_201209.lef
  odb::read_lef $abstract $lef
  set master [$abstract findMaster ctx_cache]
  if {$master eq "NULL"} {
    stop "$lef holds no macro ctx_cache"
  }
  set units [[$abstract getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  puts "INFO  abstract size: $width x $height um"
  verdict [expr {abs($width - ($x1 - $x0)) < 0.001 && abs($height - ($y1 - $y0)) < 0.001}] \
    "abstract size $width x $height um against the die's [expr {$x1 - $x0}] x [expr {$y1 - $y0}] um"

  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
      continue
    }
    set shapes [[lindex [$mterm getMPins] 0] getGeometry]
    set layer [[[lindex $shapes 0] getTechLayer] getName]
    puts "INFO  supply pin [$mterm getName]: [llength $shapes] shapes on $layer"
    lappend supplies [$mterm getName]
  }
  set pins [lsort $pins]
  verdict [expr {$pins eq $bits}] "abstract signal pins ([llength $pins]) match the netlist's port bits ([llength $bits])"
  verdict [expr {[llength $supplies] == 2}] "abstract has [llength $supplies] supply pins (VDD and VSS expected)"

  # Every port bit of the linked netlist
  set linked [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
  verdict [expr {$linked eq $bits}] "linked netlist has [llength $linked] port bits"

  if {$failures > 0} {
    exit 1
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

set corner $check
set model $views/ctx_cache_$corner.lib
if {![file isfile $model]} {
  stop "$model does not exist"
}
read_liberty $model
set cell [get_lib_cells -quiet ctx_cache_$corner/ctx_cache]
if {$cell eq ""} {
  stop "$model holds no cell ctx_cache in library ctx_cache_$corner"
}

# Clock insertion that the model carries on each clock pin
set insertions {}
set source [open $model]
set text [read $source]
close $source
foreach clock {core_clk ctl_clk} {
  set start [string first "pin(\"$clock\")" $text]
  set group [string range $text $start [expr {$start + 1500}]]
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {$start < 0 || ![regexp $pattern $group -> insertion]} {
      verdict 0 "model has no ${kind}_clock_tree_path on $clock"
      continue
    }
    puts [format "INFO  %s insertion %s %.1f ps" $clock $kind $insertion]
    dict set insertions $clock:$kind $insertion
  }
}
unset text

# Clock pins of the model
set clocks {}
foreach pin [get_lib_pins ctx_cache_$corner/ctx_cache/*] {
  if {[get_property $pin is_clock]} {
    lappend clocks [get_property $pin name]
  }
}
set clocks [lsort $clocks]
verdict [expr {$clocks eq {core_clk ctl_clk}}] "model clock pins: $clocks"

# A wrapper with the netlist's ports around one instance of the model
set work $views/check
file mkdir $work
set wrapper $work/wrapper_$corner.v
set sink [open $wrapper w]
puts $sink "module views_top ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  lassign $port direction width high low
  if {$width == 1 && $high eq ""} {
    puts $sink "  $direction $name;"
  } else {
    puts $sink "  $direction \[$high:$low\] $name;"
  }
}
puts $sink "  ctx_cache u_block ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
puts $sink "endmodule"
close $sink
read_verilog $wrapper
link_design views_top

# The model also lists its supply pins, which the netlist leaves out
set model_pins [lsort [lmap pin [get_pins u_block/*] {get_property $pin lib_pin_name}]]
set signals [lmap pin $model_pins {expr {$pin in {VDD VSS} ? [continue] : $pin}}]
verdict [expr {$signals eq $bits}] "model has [llength $signals] signal pins for the netlist's [llength $bits] port bits"
verdict [expr {[llength $model_pins] - [llength $signals] == 2}] "model has the supply pins VDD and VSS"

# Clocks at the model's pins. Propagated, the model's arcs include its own
# clock insertion, so each figure below counts from the block's clock pin.
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ctl_clk -period 2500 [get_ports ctl_clk]
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_input_delay 0 -clock ctl_clk -add_delay [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]
set_output_delay 0 -clock ctl_clk -add_delay [all_outputs]
set_load 5 [all_outputs]
set_propagated_clock [all_clocks]

# Arrival at an output is its clock-to-output. An input's setup is the period
# less its slack, and its hold is its negative slack. Every port carries a
# delay on both clocks, so the path launched and captured by one clock is used.
proc port_arc {kind port} {
  set direction [get_property [get_ports $port] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths -path_delay $kind $side [get_ports $port] -endpoint_path_count 8] {
    set launch [get_property [get_property $path startpoint_clock] name]
    set clock [get_property [get_property $path endpoint_clock] name]
    if {$launch ne $clock} {
      continue
    }
    set slack [get_property $path slack]
    if {$direction eq "output"} {
      return [list $clock [get_property [lindex [get_property $path points] end] arrival]]
    }
    set period [get_property [get_clocks $clock] period]
    return [list $clock [expr {$kind eq "max" ? $period - $slack : -$slack}]]
  }
  return ""
}

set samples {
  tx_acq_rsp_valid tx_acq_rsp_handle[0] tx_rd_rsp_data[0] rx_rd_rsp_valid
  m_axi_arvalid m_axi_wdata[0] s_axil_rdata[0] sched_hint_ready
  tx_acq_req_valid tx_wr_data[0] rx_rd_req_handle[0] m_axi_rvalid
  m_axi_rdata[0] sched_hint_valid s_axil_awvalid core_rst_n
}
set figures [open $work/figures_$corner.txt w]
puts [format "INFO  %-22s %-8s %10s %10s" port clock max min]
foreach port $samples {
  set late [port_arc max $port]
  set early [port_arc min $port]
  if {$late eq "" || $early eq ""} {
    verdict 0 "$port has no arc in the model"
    continue
  }
  set label [expr {[get_property [get_ports $port] direction] eq "output" ? "c2q" : "setup/hold"}]
  puts [format "INFO  %-22s %-8s %10.1f %10.1f  %s" $port [lindex $late 0] [lindex $late 1] [lindex $early 1] $label]
  puts $figures "$port:max [lindex $late 1]"
  puts $figures "$port:min [lindex $early 1]"
}

# Worst clock-to-output over every output
set worst 0.0
set counted 0
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set worst [expr {max($worst, $arrival)}]
  incr counted
}
puts [format "INFO  worst clock-to-output %.1f ps over %d outputs" $worst $counted]
puts $figures "worst_clock_to_output $worst"
dict for {name value} $insertions {
  puts $figures "insertion_$name $value"
}
close $figures
verdict [expr {$counted > 0}] "model has clock-to-output arcs"

# ----------------------------------------------------------------------------
# Fast against slow model
# ----------------------------------------------------------------------------

# A fast model written in a session that also held the slow corner carries
# the slow clock-to-output and hides hold misses at the chip.
if {$corner eq "FF"} {
  set slow_figures $work/figures_SS.txt
  if {![file isfile $slow_figures]} {
    stop "$slow_figures does not exist (check SS first)"
  }
  set source [open $slow_figures]
  set slow [dict create {*}[read $source]]
  close $source
  set slow_worst [dict get $slow worst_clock_to_output]
  verdict [expr {$worst < $slow_worst}] \
    [format "FF worst clock-to-output %.1f ps is below SS's %.1f ps" $worst $slow_worst]
  foreach port $samples {
    if {[get_property [get_ports $port] direction] ne "output" || ![dict exists $slow $port:max]} {
      continue
    }
    set fast [port_arc max $port]
    verdict [expr {[lindex $fast 1] < [dict get $slow $port:max]}] \
      [format "FF clock-to-output of %s %.1f ps is below SS's %.1f ps" $port [lindex $fast 1] [dict get $slow $port:max]]
  }
}

if {$failures > 0} {
  exit 1
}
