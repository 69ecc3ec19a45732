Build of commit 83fa4b3 (runs head-32 and top-25)
=================================================

One ``make signoff NUM_THREADS=7`` of commit 83fa4b3 in a fresh clone with
an empty build folder, started 06:56 and ended 13:39 (make exit 2). The
commit derates Metal3 to 0.3 in the top's global routes (record Top
routing detours). ``signoff run --release -j 7`` ran at each level on the
same build with its own ``--out``, and the own checks were run by hand
from a second checkout of the same commit on the same build, with the
commands of ``mk/*.mk``, beside the sign-off runs.

Results
-------

* Head: final database byte for byte run head-31's. SIGNOFF PASS (28
  checks) and at the release bars SIGNOFF PASS (29 checks).
* Top: SIGNOFF FAIL with 26 checks passing. ``slack``, ``clocks`` and
  ``electrical`` fail on one item each, the same one: "nothing fails under
  the pending row ssv_top:...: remove the row". Every other item of the
  three passes: func setup +0.763 ns at slow, hold +0.098 ns at fast, no
  pin over a slew, capacitance or fanout limit. DRC, LVS, rtl, equiv,
  gatesim, mutants, IR and the rest pass. At the release bars the same
  three fail, and ``record`` too, since ``runs/signoff.csv`` held run
  top-24's figures (cell area, setup and hold) when that run started.
* The three rows are removed from ``signoff/pending`` after the build; the
  flow does not read that file. No whole run and no release-bar run has
  yet been made with the rows removed, so the top is not yet signed off.

Own checks on this build (by hand)
----------------------------------

============================= ============================================
check                         result
============================= ============================================
flat timing, every mode and   PASS; setup +0.177 ns inside the heads,
corner, stagger, clock slew   across a head pin +1.440 ns
hold buffers, views           PASS
scan simulation               head PASS (1,274 s), top PASS (4,355 s)
memory BIST, faulty marches   PASS; the stuck bits of SRAM 6 and SRAM 0
                              each fail their own SRAM alone
four-state run                PASS
TM2.bR spacing                PASS
floorplan checks              head and top passed
IR drop                       FAIL as committed in 83fa4b3: its activity
                              bench did not build, since its cell models
                              lacked ``sg13g2_and2_1`` of the scan input
                              gates. With that model added (the commit
                              after this record) IR DROP PASS, top 0.968%
                              and head 0.068% at 1x power
============================= ============================================
