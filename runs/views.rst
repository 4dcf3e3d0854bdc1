Hand-off views against the layout
=================================

The hand-off folder holds the final GDS with fill, the abstract LEF, a Liberty view and a SPEF file for each of the slow, typical and fast corners, the final netlist, the SDC of ``func`` and ``shift`` and the pin order. ``make handoff`` builds it through the stage targets, and ``make check-views`` holds the views to the layout they came from. We ran both on ``build/h2/density_engine``, made by make from commit a19fca4 with the hand-off and comparison rules of this record, so its layout has the narrowed via stacks of the power grid.

.. list-table::
   :header-rows: 1

   * - Target
     - What ran
     - Time
   * - ``make handoff``
     - clock tree, routing and finishing again, GDS merge and fill, abstract, SPEF, three Liberty views, copies
     - 614 s (fill 503 s)
   * - ``make check-views``, up to date
     - bad cases, abstract, flat timing and comparison at three corners, netlist
     - 62 s
   * - ``make check-views``, first run
     - as above with the proof of the finished database, after the back end had run again
     - 636 s

Note that ``flow/backend.mk`` is an input of the clock tree, routing and finishing stages, so a change to the view rules runs the back end again.

What was compared
-----------------

- Abstract. The LEF against the final DEF: die size, every pin's name, direction, use, layer and box, the supply pins, and which layers carry obstructions.
- Liberty views. Each corner's view against flat timing of the hand-off netlist in OpenSTA, in one session per corner, with that corner's libraries and SPEF and the SDC that the view was written from (``func`` without ``set_driving_cell``). Input setup and hold are compared for the FFT, readout and register-port inputs, clock to output (latest and earliest) for the FFT, readout, trigger and register-port outputs, and the clock insertion (earliest and latest register or SRAM clock pin) for ``clk`` and ``reg_clk``. Each port is compared for a rising and a falling data edge.
- Netlist. The hand-off netlist against the netlist that the equivalence stage read when it proved the finished database equal to the RTL, instance by instance and pin by pin.

Flat figures are worked out as a timing model defines them. Setup is the data delay from the port, less the clock latency at the capturing register, plus its setup time, and hold the other way round. Neither holds uncertainty, the input delay or clock reconvergence. Clock to output is the arrival at the port after the launching edge, at the port's 20 fF.

Two properties of the views showed in the first comparison, on the layout of commit ffa9d7a, and the check now allows for both:

- The view's clock-to-output arcs and clock tree paths carry no OCV derate, while its setup and hold values do. The parent's own 5% cell derate applies to the first two as to any cell, so the check multiplies them by the SDC's derates (0.95 early, 1.05 late) before the comparison. Without that, clock to output differed by up to 170 ps (``bmp_last``: 3.23 ns in the view, 3.40 ns latest and 3.08 ns earliest flat).
- Each output pin's capacitance in the view is the block's own wire on that net, and the tables are indexed by total net capacitance. A parent's timer counts that pin capacitance into the net it drives (``report_dcalc`` on a one-cell parent read 0.0239 pF for 20 fF on ``bmp_last``), so the check looks the tables up at 20 fF plus the pin's capacitance. At 20 fF alone the view read 9 to 20 ps fast.

Results
-------

Differences are the view less flat, in ns. Worst is the difference of largest magnitude, typical the median magnitude. There are 170 input figures, 218 output figures and 2 insertion figures of each kind at each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow worst
     - Slow typical
     - Typical worst
     - Typical typical
     - Fast worst
     - Fast typical
   * - Setup
     - +0.0004
     - 0.0001
     - +0.0004
     - 0.0000
     - +0.0008
     - 0.0000
   * - Hold
     - +0.0406
     - 0.0002
     - +0.0252
     - 0.0002
     - +0.0160
     - 0.0001
   * - Clock to output, latest
     - +0.0022
     - 0.0007
     - +0.0014
     - 0.0004
     - +0.0008
     - 0.0004
   * - Clock to output, earliest
     - -0.0015
     - 0.0001
     - -0.0007
     - 0.0001
     - -0.0003
     - 0.0002
   * - Insertion, earliest
     - +0.0001
     - 0.0001
     - -0.0001
     - 0.0001
     - 0.0000
     - 0.0000
   * - Insertion, latest
     - +0.0001
     - 0.0000
     - -0.0001
     - 0.0000
     - 0.0000
     - 0.0000

The most optimistic figure for the parent is 0.8 ps (earliest clock to output of ``bmp_data[17]`` at the slow corner). The views give the clock insertion of ``clk`` as 1.08 to 1.67 ns at the slow corner, 0.67 to 1.03 ns at typical and 0.43 to 0.67 ns at fast, derates included.

The one difference above a few picoseconds is the hold of ``bmp_ready``, from the slow report::

    hold                 bmp_ready      clk      rise     0.5889    0.5484    0.0406
    hold                 bmp_ready      clk      fall     0.5500    0.5171    0.0329

``bmp_ready`` reaches two inputs of one a22oi gate on its way to the readout data registers. The router's timer, which writes the views, shortens a gate's min delay where two of its inputs switch together, by 28 ps (rising input) and 35 ps (falling input) on that gate at the slow corner. OpenSTA, like sign-off, does not, so the view asks for 41 ps more hold than flat timing does. The same effect gives up to 7 ps on a few ``reg_wdata`` bits. It is pessimistic for the parent and was left as it is.

Tolerance
---------

A view figure may be optimistic for the parent by 10 ps at most and pessimistic by 50 ps at most. Optimistic means a smaller setup, hold or latest time, or a larger earliest time, than flat timing. 10 ps is a fifth of the 50 ps hold uncertainty, and the worst hold slack recorded for the block is +0.050 ns at the fast corner, so an optimistic error must stay well inside it. Everything but the simultaneous switching above agrees within 2 ps. The 50 ps pessimistic bound lets that effect stand and still fails a view that would cost the parent more than its hold uncertainty.

Parasitics of each corner
-------------------------

The kit's extraction rules hold one nominal model. The typical SPEF is that extraction, and the slow and fast files are the same extraction with every capacitance scaled by 1.12 and 0.88 through ``*C_UNIT``, as sign-off times those corners. Resistance is nominal in all three. The PDK also carries min, nominal and max rules for the LibreLane flow, but on the routed design of commit ffa9d7a their nominal gave 842 pF of wire capacitance against 350 pF from the flow's rules, so they were not used.

Abstract
--------

The LEF passed against the DEF with no mismatch: a die of 2,776.32 x 1,742.58 um, 216 signal pins (101 on Metal2, 115 on Metal3) in the DEF's places, VDD and VSS with six TopMetal1 taps each, and obstructions over the whole die on Metal1 to TopMetal1. It has no shape on TopMetal2 or TopVia2. The antenna figures of some pins name TopVia2 (``ANTENNAMAXCUTCAR``). These are data for the parent's antenna check, not shapes.

Netlist
-------

CI proves the scan-stitched placed netlist, which differs from the hand-off netlist in 26,284 places (hold and clock buffers, repairs, spares and antenna cells), so that proof says nothing about the hand-off. ``make check-views`` therefore runs the equivalence stage again on the finished database, in ``equivalence_final`` under the build folder, and the proof passed in 10 s. The hand-off netlist then matched the netlist it read, with 39,433 instances, once the 102,346 decap and filler cells, which have no pins, and the scan outputs, which the proof leaves out, were set aside.

Bad inputs
----------

``make check-views-cases`` runs before the comparisons and passes only if each check fails on its case under ``tests/cases/``:

- ``views_bad.lef`` and ``views_bad.def``: ``fft_valid`` moved by 0.48 um, one VSS tap missing and an obstruction on TopMetal2. Four mismatches, exit 1.
- ``views_bad.lib`` with ``views_bad_flat.tsv``: a hold value 30 ps optimistic. "30.0 ps optimistic", exit 1.
- ``views_bad_handoff.v`` and ``views_bad_proved.v``: one flop's D pin on another net. "instance u_capture pin D", exit 1.

The netlist check also failed, as it must, against CI's placed netlist.

Not compared
------------

- The test and reset ports (``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``, ``rst_n``, ``reg_rst_n``). The views model ``func`` only, where the test inputs are held by case analysis, yet the views carry arcs for ``scan_in`` and ``scan_out`` and for both resets.
- Minimum pulse width and period, input pin capacitance, slew limits and the output transition tables.
- Port slews other than zero. The view SDC has no driving cell, so both sides see ideal edges at the ports, and the tables are read at their first slew index.
- Mode ``shift``, the SDC files and the pin order file.
- The GDS against the LEF or the DEF. DRC and LVS of sign-off judge the GDS.
- Whether the view figures agree with sign-off's own timing. The flat timing here uses the view's SPEF, not sign-off's extraction.
