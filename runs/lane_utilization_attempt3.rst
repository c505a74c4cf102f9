Lane utilization, third attempt
===============================

The third pass's lane ends at 58.6% with taps against the limit of 58%, 80 um2
over (``runs/lane_third_pass.rst``). The third attempt takes the candidate
that ``runs/lane_utilization_attempt2.rst`` named: XOR2 and XNOR2 cells of
drive xp5 (0.131 um2 against 0.160 for x2) where timing allows. Every xp cell
stays barred in synthesis and in the repairs; after the placement stage's
repair, a swap gives the xp5 master to each XOR2 and XNOR2 whose output has
over 50 ps of setup slack at SS, and takes it back where the swap leaves
under 25 ps or a slew over 250 ps. The smaller cell keeps its left edge, so
the placement stays legal.

The trial ran on a copy of the third pass's ``3_place.odb`` (stage scripts
run directly on 4 threads, the end of ``place.tcl`` with the swap, then
``cts.tcl`` and ``grt.tcl``), to global route only.

Results
-------

.. code-block:: text

   downsize at 3_place: 5,300 cells to xp5, 18 taken back, 154.0 um2 saved
   5_1_grt: 5,276 xp5 cells left after the repairs of the clock-tree and global-route stages

================================ ============== ============== ==============
figure at 5_1_grt                third pass     slack 50 ps    slack 80 ps
================================ ============== ============== ==============
utilization with taps            58.6%          57.5%          57.7%
cells                            53,004         52,989         53,008
cell area (um2)                  8,183.9        8,028.7        8,060.8
WNS / TNS at SS (ps)             -11.73/-198.0  -12.25/-268.7  -11.99/-271.1
hold at FF (ps)                  +6.69          +4.04          -8.77
gcells over capacity             3              10             5
gcells above 90%                 1,859          1,767          not read
SLVT share                       16.4%          16.0%          16.0%
================================ ============== ============== ==============

At the clock-tree stage the 50 ps run read 57.3% (worst setup -1.32 ps, hold
+8.05 ps) against 58.4% (+0.27 ps, +7.98 ps). The gcells over capacity are
all one vertical track over, in the same north-west patch over the elastic
buffer's row clocks. The worst hold paths of both trials are scan links in
the elastic buffer, with no XOR2 on them; the 80 ps run swapped fewer cells
and ended with worse hold, so the hold figures at global route move with
more than the swap.

Pin access, from ``pin_access`` on the 50 ps run's global-route database
against the third pass's detailed-route log: no pin without an access point
in either, 82.6% of the generated via access points valid against 83.7%, and
the same signal-pin density (at most 130 pins in a 2.16 um window).

The 50 ps trial reaches the target at global route with 75 um2 to spare, and
the stages after global route added 0.2 um2 in the third pass. It is not yet
in the flow: it must be judged by a detailed route and a sign-off run of a
rebuilt lane, and the top must then be built again on that lane's views.

Change tried
------------

.. code-block:: diff

   diff --git a/flow/brc_lane/setup.tcl b/flow/brc_lane/setup.tcl
   index 105d65b..c50dbc0 100644
   --- a/flow/brc_lane/setup.tcl
   +++ b/flow/brc_lane/setup.tcl
   @@ -24,3 +24,10 @@ set setup_margin 0
    # builds from BUFx4f and smaller (401 BUFx16f before).
    set keep_resize_below_overflow 0
    set electrical_dont_use {BUFx5_* BUFx6f_* BUFx8_* BUFx10_* BUFx12_* BUFx12f_* BUFx16f_* BUFx24_*}
   +
   +# The XOR2 and XNOR2 cells of drive xp5 (0.131 against 0.160 um2 for x2) take
   +# the place of those with slack to spare after the placement repair. They stay
   +# barred in synthesis and in the repairs.
   +set downsize_cells {XOR2x1 XOR2xp5 XOR2x2 XOR2xp5 XNOR2x1 XNOR2xp5 XNOR2x2 XNOR2xp5}
   +set downsize_slack 50
   +set downsize_slew 250
   diff --git a/flow/common/place.tcl b/flow/common/place.tcl
   index b490d61..2c02b41 100644
   --- a/flow/common/place.tcl
   +++ b/flow/common/place.tcl
   @@ -14,6 +14,7 @@ detailed_placement
    optimize_mirroring
    check_placement -verbose
    estimate_parasitics -placement
   +downsize_by_slack
    
    report_design_size 3_place
    report_stage_timing 3_place
   diff --git a/flow/common/repair.tcl b/flow/common/repair.tcl
   index f01c8aa..4a98b8c 100644
   --- a/flow/common/repair.tcl
   +++ b/flow/common/repair.tcl
   @@ -85,3 +85,71 @@ proc repair_hold {} {
      cut_scan_inputs
      set_case_analysis 0 [get_ports scan_en]
    }
   +
   +# downsize_cells, where a level sets it, pairs masters with a smaller cell of
   +# the same function and pins, barred from the repairs by dont_use. An instance
   +# takes the smaller cell where its output has more than downsize_slack ps of
   +# setup slack, and goes back where the swap leaves it under half of that or
   +# drives its net beyond downsize_slew ps, because cells swapped side by side on
   +# one path each add their own delay. The smaller cell keeps the left edge, so
   +# the placement stays legal.
   +proc output_pin {inst} {
   +  foreach iterm [$inst getITerms] {
   +    if {[$iterm isOutputSignal]} {
   +      return [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
   +    }
   +  }
   +  return ""
   +}
   +
   +proc pin_figure {pin property} {
   +  set value [get_property $pin $property]
   +  if {![string is double -strict $value]} {
   +    return 1e30
   +  }
   +  return $value
   +}
   +
   +proc downsize_by_slack {} {
   +  if {![info exists ::downsize_cells]} {
   +    return
   +  }
   +  set db [ord::get_db]
   +  set swapped {}
   +  set area 0.0
   +  foreach inst [[ord::get_db_block] getInsts] {
   +    set master [$inst getMaster]
   +    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> base flavour]} {
   +      continue
   +    }
   +    if {![dict exists $::downsize_cells $base]} {
   +      continue
   +    }
   +    set pin [output_pin $inst]
   +    if {$pin eq "" || [pin_figure $pin slack_max] <= $::downsize_slack} {
   +      continue
   +    }
   +    set smaller [$db findMaster [kit_cell [dict get $::downsize_cells $base] $flavour]]
   +    lappend swapped [list $inst $master $smaller]
   +  }
   +  foreach swap $swapped {
   +    lassign $swap inst master smaller
   +    replace_cell [$inst getName] [$smaller getName]
   +  }
   +  estimate_parasitics -placement
   +
   +  set kept 0
   +  foreach swap $swapped {
   +    lassign $swap inst master smaller
   +    set pin [output_pin $inst]
   +    if {[pin_figure $pin slack_max] < $::downsize_slack / 2.0 || [pin_figure $pin slew_max] > $::downsize_slew} {
   +      replace_cell [$inst getName] [$master getName]
   +      continue
   +    }
   +    incr kept
   +    set area [expr {$area + ([$master getWidth] - [$smaller getWidth]) * [$master getHeight]}]
   +  }
   +  estimate_parasitics -placement
   +  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
   +  puts [format "downsize: %d of %d cells kept, %.1f um2 saved" $kept [llength $swapped] [expr {$area / ($dbu * $dbu)}]]
   +}

Not run
-------

Detailed route, the repair stage after routing, the final stage, the views,
sign-off, ``scripts/targets``, ``scripts/scan_shift_check``, equivalence and
gate simulation on the changed lane, and the top on its views. The next
candidate, untried, is the xp33 drive of NAND2, NOR2, AOI21, OAI21 and OAI22
(about 180 um2 if every instance were swapped).
