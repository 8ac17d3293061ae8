First routed run
================

The two-lane netlist (RTL of the control-core timing fixes, synthesized at
the slow corner) went from the placed database through the clock tree, hold
repair, global and detailed routing to a GDS. Timing is from the flow's own
reports on extracted parasitics, one session per mode and corner, and from
``signoff run --only slack,electrical,clocks`` on the routed DEF.

================================== ============= ==================
figure                             flow          sign-off
================================== ============= ==================
setup, SS ``func_aged`` (WNS)      +142.2 ps     +113.1 ps
setup, SS ``func``                 +162.6 ps
hold, FF ``func_aged``             +5.1 ps       +3.0 ps
hold, FF ``func``                  +9.4 ps       +9.1 ps
clock skew                         20.8 ps       46.7 ps
port skew                                        23.6 ps
worst clock slew at SS             40.6 ps
register clock arrival, SS         357 ps mean
hold buffers (tree, global route)  8,880 and 883
global-route overflow              0
DRC markers after detailed route   0
cells (no taps or fill)            93,154
utilization                        69.7%
================================== ============= ==================

Sign-off passed ``electrical`` (25 of 25) and ``clocks`` (32 of 32). It
failed ``slack`` in the shift modes only: 54 hold checks from ``hresetn``
into the reset synchronisers' first stages (-218 ps in ``shift_aged``), and
output hold at ``scan_out[7]`` (-84 ps), whose chain ends on an ``hclk`` flop
that is timed against ``clk``.

What the run showed, and what followed:

- Hold repair first stopped at the resizer's buffer limit, with 18,130
  buffers, 8,386 of them in front of scan inputs. Reordering each chain in
  clock-tree order before repair, keeping chain membership and the lockup
  latch, halved the count.
- The tree builder's layer range took clock gates for registers, so 57 nets
  that feed both tree buffers and gates went to M3 to M5. The tree hook
  splits those nets, and each trunk is bound to M6 and M7 per net. The clock
  layer check then found no segment above the leaf stage off M6 and M7
  (3,237 trunks, 4.6 mm on M6 and 5.3 mm on M7).
- A single buffer for each SRAM clock pin gave 60 to 200 ps edges. Two
  buffers, one beside the nearest leaf's parent and one at the pins, and
  upsized drivers brought the worst clock slew to 40.6 ps.
- The double-width trunk rule cannot be drawn on M6 and M7, which accept
  widths of 0.032 um and then 0.16 um and up. The router drew the wires at
  minimum width and dropped the rule (DRT-9973), so trunks have double
  spacing only. This departs from the specification and is listed open.
- 740 DRC markers sat at two SRAMs where an M5 track fell just inside the
  end of an SRAM's M4 supply stripe. A pre-tree hook moves such an SRAM by
  16 nm. The rule belongs in the floorplan script.

The hold repair and the shift-mode holds are the next work: the reset ports
get no hold check in shift now, and chain 7's end and shift-mode hold repair
remain.
