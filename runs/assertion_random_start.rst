SRAM wrapper assertions from a random start state
=================================================

With every variable started at a random value, the SRAM wrapper's
assertions ``a_idle_after_switch`` and ``a_idle_before_switch`` fail at the
first clock edge of some runs. We ran the top bench of commit 91458a1 from
random starts to find out why. The failures come from state that no reset
has yet defined, and none came after a wrapper's own reset had acted, so
they are not a breach of the collar switch rule. Neither the RTL nor the
bench was changed.

Runs
----

The bench was built with sign-off's own Verilator command line, with a
read-only probe bound into ``ssv_sram_512x64`` and ``ssv_top`` that prints the
first edge of each clock, the time at which each reset net first falls, the
time at which each wrapper's reset acts, and every edge at which either
assertion's condition holds with ``rst_n`` high. Each run added
``+verilator+rand+reset+2 +verilator+seed+N``. The probe is not in the
repository.

===================================== ======= =============== =============
runs                                  starts  starts that     failures after
                                              fired           own reset
===================================== ======= =============== =============
``+test=workload``, seeds 1 to 40     40      17              0
``reset_alone``, seeds 1 to 20        20      7               0
``reset_min``, seeds 1 to 20          20      7               0
``bist``, seeds 1 to 20               20      7               0
``workload +seed=N``, seeds 1 to 20   20      7               0
===================================== ======= =============== =============

All 306 failures came at the first rising edge of ``core_clk`` (4.670 ns at
the bench's default phases, or wherever the bench's ``+seed`` moved that
edge), and only in the heads' band SRAM wrappers. After reset each wrapper
saw 7 collar switches in every ``bist`` run and 25 or 26 in every
``reset_min`` run, where the reset nets fell about 160 times. Every one of
these passed both assertions. Every run printed BENCH PASS, since the
bench's pass line does not count assertion failures, but Verilator stops a
run at the first failure under its default error limit.

Cause
-----

Both assertions sit in the reset flop's ``else`` branch, so they are checked
at every edge with ``rst_n`` high, and they read history flops that hold
random values until the first reset. The bench pulls ``core_rst_n`` low at
0.5 ns, before any clock edge. When the core synchronizer's output
``core_reset_n`` starts at 1, it falls at 0.5 ns, the heads' synchronizers
clear with it and every wrapper is reset before its first edge. When it
starts at 0, it never falls in simulation. A head synchronizer that started
at 1 then has no falling reset edge to act on and clears only at the first
``head_clk`` edge, and the wrapper evaluates that same edge with the old
``rst_n`` of 1. In all 45 runs where ``core_reset_n`` started at 0 and at least
one ``head_reset_n`` started at 1, the firings were in exactly those heads.
The top's two display-list wrappers never fired, because their reset is
``core_reset_n`` itself.

This is a property of the simulation model, in which an asynchronous reset
acts on its falling edge or at a clock edge. In silicon the reset input is
level sensitive, so a synchronizer whose reset is held low stays cleared.
The netlists hold no assertion flops, and sign-off's gate-level runs from
random starts pass. Sign-off's RTL bench starts every variable at zero, so
it never sees these firings.

What would avoid it
-------------------

A flag used only by the assertions, declared with an initial value of 0,
set in the reset branch and put in front of both assertions, would start
the checks only once the wrapper's reset has run and would keep later
resets checked. Verilator keeps declaration initial values under random
start states. This is an RTL change and was not made, since the RTL is
frozen. Turning the assertions off from the bench until the first reset
has passed would need the bench to reach inside the design, which the
bench rules forbid.
