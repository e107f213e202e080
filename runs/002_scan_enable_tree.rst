======================================
Run 002: scan enable left unbuffered
======================================

The first placement at 6 ways met setup with room to spare, but the placed
database failed the electrical limits on every scan flop. A report of the
slew limits on ``3_place.odb`` of this run gave, for each of the 2,023 SE
pins::

   wdata_b1[83]$_DFF_P_/SE               320.00 7629.55 -7309.55 (VIOLATED)

``scan_en`` drove every SE pin of the scan flops and clock gates from the
port, through one net. The constraints of mode ``func`` hold ``scan_en`` at
0 by case analysis, and ``repair_design`` leaves a net under case analysis
alone. A second ``repair_design`` in the same session, with the case removed,
inserted 95 buffers in that one net.

The place stage now removes the case analysis on ``scan_en`` around
``buffer_ports`` and ``repair_design`` and sets it again before timing. The
ports also gained their buffers, which the sign-off electrical check asks
for. Run 003 placed the same floorplan with this change::

   [INFO RSZ-0027] Inserted 319 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 164 BUFx2_ASAP7_75t_L output buffers.
   [INFO RSZ-0038] Inserted 36 buffers in 1 nets.

The figures before and after are listed in the following table, at SS for
setup and at FF for hold, with ideal clocks.

=============================== ============== ==============
Figure                          Run 002        Run 003
=============================== ============== ==============
Setup WNS (ps)                  +55.2          +39.8
Setup TNS (ps)                  0.0            0.0
Hold WNS, ideal clocks (ps)     -9.5           +0.7
Worst slew on an SE pin (ps)    7,630          within limit
Worst slew slack, any pin (ps)  -7,310         +6.0
=============================== ============== ==============

The worst setup path moved from the macro address (B3, +55.2 ps, unchanged)
to ``rst_n`` into the ``res_*`` registers (+39.8 ps), which now passes the
port buffer and a larger reset tree.

Not checked: mode ``shift`` is not timed by the flow, so the hold of the
chains is first seen at the clock tree stage.
