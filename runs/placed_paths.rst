Worst setup paths of the placed levels
======================================

Both levels meet setup at the slow corner after placement and after the
repair at global route, with ideal clocks, the 5% derates and 0.26 ns of
uncertainty from the flow SDC. The margins are thin, so these are the paths
to watch when the clock tree takes its share. ``scripts/paths_by_unit.py``
groups the 100 worst endpoints by the units of their start and end
registers. Levels count the cells on the path, buffers included.

=============================== =============================== ======= ======= ======
from                            to                              placed  routed  levels
=============================== =============================== ======= ======= ======
``u_frame`` (``state_q``)       head registers (``line``)       +0.30   +0.009  20-24
``u_port``                      ``g_band.u_sram`` (``wmask``)   > +1.0  +0.015  12
head registers (``fetch_addr``) ``u_span.u_eval`` products      +0.45   +0.062  30
``u_regs``                      ``u_regs.span_count``           +0.94   +0.079  26-27
head registers                  ``u_span.u_walk`` edge values   +0.64   +0.17   26-27
``u_span.u_setup``              ``u_span.record_e``             +0.70   +0.28   29-34
``u_distributor``               ``u_distributor.g_head`` buffer +0.03   +0.001  28-30
=============================== =============================== ======= ======= ======

The head's slack (in ns) is from the run ``head-7`` and the top's from
``top-5`` in the table of runs.

The span engine is the deepest logic in the head. Each edge value is a
product of a 16-bit coefficient and a coordinate (here the band address in
``fetch_addr``) added to a 32-bit constant, in one cycle (30 levels), and the
setup of a record takes 29 to 34. They pass now, but they hold the least
margin that the RTL itself sets, since the routed figures of the other paths
come from long wires that buffering mended.

In the top, the distributor decodes a header read from the display-list
SRAM, tests its bounding box against the band and writes the word into one
of four per-head buffers in the same cycle. The write enable fans out to
4 x 4 x 65 flops. At +0.03 ns with ideal clocks this path is the first
candidate for a register stage in the RTL if the tree's skew takes more.

The first placement of the head missed by 1.40 ns in the comparator's read
of a symbol counter (a 63 to 1 select of 16 bits), which was a matter of
buffering and sizing and is now met (see the record of the supply and setup
fixes).
