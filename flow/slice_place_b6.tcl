# Placement of the six-bank derivative's slice: the grade's placement
# (flow/slice_place_1300.tcl) with wider channel mouth blockages and the
# scan enable tree's single-drive inverters at twice the drive.
set build $::env(SLICE_BUILD)
set step $::env(SLICE_PLACE_STEP)
set flow_dir [file dirname [file normalize [info script]]]

# DATABASE
foreach lib $::env(SLICE_LIBS) {
  read_liberty $lib
}
if {$step eq "global"} {
  read_db $build/2_floorplan.odb
} else {
  read_db $build/3_gpl.odb
}
read_sdc $::env(SLICE_SDC)

# Repair keeps to the cells that synthesis may use, and never makes a flop
# without scan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}

# WIRE ESTIMATE
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

source $flow_dir/slice_report.tcl

# Buffer of each port but the clock and the ports in skip. A port without a
# buffer of its own is an error.
proc port_buffers {{skip {}}} {
  set block [ord::get_db_block]
  set buffers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} port
    if {$name eq "clk" || $port in $skip || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    set buffer NULL
    if {[llength $iterms] == 1} {
      set inst [[lindex $iterms 0] getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set buffer $inst
      }
    }
    if {$buffer eq "NULL"} {
      error "port buffers: $name has [llength $iterms] connections and no buffer of its own"
    }
    dict set buffers $name $buffer
  }
  return $buffers
}

# Puts each port buffer into the row nearest its pin, east of the endcap, and
# holds it there with status FIRM.
proc place_port_buffers {buffers} {
  set block [ord::get_db_block]
  set core_west [[$block getCoreArea] xMin]
  set rows [$block getRows]
  set next_x {}
  set order {}
  dict for {port buffer} $buffers {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend order [list [expr {([$box yMin] + [$box yMax]) / 2}] $buffer]
  }
  foreach item [lsort -integer -index 0 $order] {
    lassign $item pin_y buffer
    set best {}
    foreach row $rows {
      set box [$row getBBox]
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $row]
      }
    }
    set row [lindex $best 1]
    set site_width [[$row getSite] getWidth]
    if {![dict exists $next_x [$row getName]]} {
      dict set next_x [$row getName] [expr {$core_west + 2 * $site_width}]
    }
    set x [dict get $next_x [$row getName]]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    dict set next_x [$row getName] [expr {$x + [[$buffer getMaster] getWidth] + $site_width}]
  }
}

if {$step eq "global"} {
  # CHANNEL MOUTHS
  # The slice's global route overflows by a track or two in the gcells at
  # the SRAM corners where a channel opens into the band above the row
  # (Design review, DR-19): there the lanes out of the channel turn into the
  # band, and the cells packed against the corner take the M2 tracks that
  # the turn needs for their pin access. Each such corner gets a partial
  # placement blockage, so that fewer cells stand where the turning wires
  # bunch. The same blockages below the row had moved a clock buffer to the
  # end of a rail in the SRAM halo, 0.63% of VSS drop against 0.5 (runs
  # grade_slice_b and grade_slice_d), so the south band has none.
  #
  # The derivative's blockages reach 4 um either side of the corner. At the
  # grade's 2 um, the netlist of the derived budgets left 19 gcell edges at
  # the reserve beside channel 0's north mouth; at 4 um it left 3, and 4
  # with 3 um, 13 and 14 with 4 um and 5 um deep or 5 um wide, and 12 and 16
  # at densities of 20 and 10% (runs b6_slice_h and b6_slice_i).
  set mouth_width 4.0
  set mouth_depth 3.0
  set mouth_density 30
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sram_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend sram_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}]]
    }
  }
  set sram_boxes [lsort -real -index 0 $sram_boxes]
  set mouths 0
  for {set i 0} {$i + 1 < [llength $sram_boxes]} {incr i 2} {
    lassign [lindex $sram_boxes $i] west_x1 west_top west_x2
    lassign [lindex $sram_boxes [expr {$i + 1}]] east_x1 east_top east_x2
    set top [expr {max($west_top, $east_top)}]
    foreach corner_x [list $west_x2 $east_x1] {
      create_blockage -region [list [expr {$corner_x - $mouth_width}] $top [expr {$corner_x + $mouth_width}] \
        [expr {$top + $mouth_depth}]] -max_density $mouth_density
      incr mouths
    }
  }
  puts "channel mouths: $mouths partial blockages"

  # PORT BUFFERS
  # Every port but the clock gets a buffer of its own before placement.
  # buffer_ports leaves out scan_en, which case analysis holds at 0, and the
  # scan ports, which are joined only when the chains are stitched. Those get
  # the same buffer by hand.
  buffer_ports -inputs -outputs
  set port_buffer_master [[dict get [port_buffers {scan_en scan_in scan_out}] op0_valid] getMaster]
  insert_buffer -net scan_en -buffer_cell [$port_buffer_master getName] -buffer_name scan_en_buffer \
    -net_name scan_en_buffered

  # GLOBAL PLACEMENT
  # The first pass only gives the flops places for the scan order. The pass
  # after stitching starts from it and adds the timing and routing aims, with
  # the port buffers held beside their pins.
  set density 0.55
  global_placement -density $density

  source $flow_dir/scan_stitch.tcl

  set port_buffers [port_buffers]
  foreach buffer [dict values $port_buffers] {
    set_dont_touch [$buffer getName]
  }
  place_port_buffers $port_buffers
  global_placement -incremental -timing_driven -routability_driven -density $density
  foreach buffer [dict values $port_buffers] {
    $buffer setPlacementStatus PLACED
  }

  # DESIGN AND TIMING REPAIR
  estimate_parasitics -placement
  repair_design
  repair_timing -setup

  estimate_parasitics -placement
  report_stage 3_gpl
  write_db $build/3_gpl.odb
} else {
  # DETAILED PLACEMENT
  # The mouth blockages have shaped global placement. The checks refuse the
  # taps that stand under them, so they go before legalization, which moves
  # cells by a few sites at most.
  set mouths 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr mouths
  }
  puts "channel mouths: $mouths blockages removed"

  # SCAN ENABLE TREE
  # scan_en is held by case analysis in both modes, so repair sees no slew on
  # its tree, and placement had left 17 enables of clock gates on one RVT
  # INVx2 (365 ps at sign-off against 320, run grade_slice_b). Every buffer
  # and inverter of the tree becomes its SLVT twin, which has the same
  # footprint, and is held, so that no later repair weakens it again. Larger
  # cells moved placement enough to give 9 overflowing edges at global route
  # (run grade_slice_c).
  set block [ord::get_db_block]
  set queue [list [$block findNet scan_en]]
  set tree {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^((INV|BUF)x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} \
          [[$inst getMaster] getName] -> cell kind vt]} {
        continue
      }
      if {![$inst isDoNotTouch]} {
        # An INVx1 of the tree drove nine inverters with 325 ps of slew at
        # SS against 320 (run b6_signoff_slice_b), so it takes the INVx2.
        if {$cell eq "INVx1"} {
          set cell INVx2
        }
        $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
        lappend tree [$inst getName]
      }
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  set_dont_touch [get_cells $tree]
  puts "scan enable tree: [llength $tree] buffers and inverters in SLVT"
  detailed_placement
  optimize_mirroring
  check_placement

  # CHECKS
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    > $build/reports/4_place_setup.txt
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }

  # Each port keeps its own buffer, within a few rows of its pin.
  set block [ord::get_db_block]
  set report [open $build/reports/4_place_port_buffers.txt w]
  set farthest 0.0
  dict for {port buffer} [port_buffers] {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set box [$buffer getBBox]
    set distance [expr {(abs([$box xMin] - [$pin xMax]) + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0)) / [$block getDbUnitsPerMicron]}]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts $report "port buffers [dict size [port_buffers]], farthest [format %.2f $farthest] um from its pin"
  close $report

  estimate_parasitics -placement
  report_stage 4_place
  write_db $build/4_place.odb
  write_def $build/4_place.def
  write_verilog $build/4_place.v
}
