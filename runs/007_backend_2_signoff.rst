.. ---------------------------------------------------------------
.. 007_backend_2_signoff.rst  First routed block and whole sign-off run
.. ---------------------------------------------------------------

First routed block and whole sign-off run
=========================================

The placement of RTL 87bf2dc (24 queues) went through ``make scan cts route
finish gds`` at 6 threads (backend_2), and ``signoff run
signoff/ers_slice.toml`` judged the result in both modes at SS, TT and FF. The
RTL has changed once since (e86434f, credit return at the take), so the rtl
check compares an older layout and fails by design.

Scan stitched 10,572 SDFH into 16 chains of 660 and 661 flops, with one domain
crossing through a lockup latch in chain 0. The tree took 7,632 hold buffers.
Global route had no overflow on any layer, and M6 over the wall peaked at 407
of 984 tracks. Detailed route ran 60 iterations in about 95 minutes (35 GB)
and left 11 M4 spacing markers, all where a register file's lowest pin
(rdata[0]) meets the SRAM obstruction on the wall's top edge.

The sign-off verdict and the failed checks::

    FAIL  slack        setup/func/SS: -0.004205 ns, u_ack.word_seq[2] to u_ingress.u_header.u_cg_station.u_icg/ENA
                       hold/func/FF: -0.007317 ns, east_q[60] to mac_flit_data[60]
                       hold/shift/SS: -0.070269 ns, scan_in[6] to mac_flit_data[77]/SI
    FAIL  clocks       port_skew/func/SS/core_clk: 0.090106 ns (at most 0.0625), 366 of 1722 port registers over
    FAIL  electrical   slew/func/SS: 48 pins over; port_buffers: 20 ports
    FAIL  routing      Metal_Spacing/M4: 10, Lef58SpacingEndOfLine/M4: 1
    SIGNOFF FAIL ers_slice (not signed off): 21 passed; failed: gatesim, rtl, structure, routing, slack, clocks, electrical, record

Passed were lock, size, placement, design, grid, macros, bench, parasitics,
coverage, crossings, equiv, mutants, lvs, power, ir, drc, corners, sdc,
constrained, exceptions and goals. Power on the workload run was 163.0 mW.
The drop analysis fed each rail at all its M9 pin shapes, not at the bump
sites, so its pass is not the figure that the specification asks for.

The fixes that followed, each in the scripts and not yet routed:

===================================  =========================================
miss                                 fix
===================================  =========================================
late output-stage clock branch       clock gate moved up one level, early port
                                     registers buffered in four rounds
scan ports without a buffer          port buffers on every scan_in and scan_out
slew over 320 ps                     20% slew margin at global route
M4 markers at the register files     metadata pairs 0.576 um above the wall
structure items                      [[allow]] entries with reasons
gatesim in cycle 1                   testbench judges ahb_hrdata after reset
===================================  =========================================

Not run: ``make signoff`` in one pass from a clean checkout, and a route of
the current RTL.
