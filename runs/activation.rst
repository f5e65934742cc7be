Activation repair, release 1.4
==============================

A bench run that kept polling while ``CTRL.enable`` rose showed that the
core could stay inactive for good. The core control waited in
``STATE_OFF`` with request ready high until the core was empty, counting
every accepted request until its response left. A poll in every cycle kept
one request in the core at all times, so the core never left ``STATE_OFF``
and every acquire got ``ERR_DISABLED`` (in ``lqm_top_fix`` every
try-acquire got ``FAILED``). With one poll every 2 or 3 cycles the core did
leave it, but the poll taken at the edge that dropped ready was still in the
core at the end of the six-cycle settle check, so the core went back to
waiting with ready high, and the next poll landed in that one ready cycle.
Every other period from 4 to 41 cycles activated within about 81 cycles.

The core control now leaves ``STATE_OFF`` as soon as every slice is idle,
which means that no lock is held and no request is inside a slice. Acquires
and try-acquires of a core that is not active never reach a slice, so
polls do not delay this. It then drops ready and waits for the empty core
with ready low. A drain that has not emptied the core after 64 cycles
raises ready again, because an acquire accepted while the core was still
active may have taken a lock, and its owner must be able to release it
(Itapua-LQM interface, section Configuration). The change is in
``rtl/lqm_core_control.sv`` alone (commit 069c5b1).

Bench
-----

The new run ``activation`` (commit 21415ce) polls on one and on both
channels in every cycle and every 7, 2 and 3 cycles while enable rises, with
no lock held, then with a lock held and a waiter, and then with the
responses held back. Channel 0 polls with acquires and channel 1 with
try-acquires (the other way round in the fix's bench). On the previous core
control it fails 7 cases at 1.111 ns and 8 at 1.000 ns, the fix's patched
sources too::

    MISMATCH: steady polls on channel 0: STATUS.active still 0 400 APB cycles after the edge that completed the enable write (bound 20)
    MISMATCH: a poll every 2 cycles: STATUS.active still 0 400 APB cycles after the edge that completed the enable write (bound 20)
    MISMATCH: lock held with a waiter, polls on channel 0: STATUS.active still 0 400 APB cycles after the edge at which the last release's response left (bound 20)
    MISMATCH: responses held when enable rises: ready fell and rose again only 0 times on the two channels in 400 cycles with the responses held
    BENCH FAIL

On the repaired core control it passes in both simulators at both periods.
Two changed copies of the repair were also caught by it, one with a drain
of 80 cycles and one that drains without waiting for idle slices.

================================= ============== ==============
Case                              ready low,     ready low,
                                  1.111 ns       1.000 ns
================================= ============== ==============
steady polls, one channel         36             30
steady polls, both channels       36             30
a poll every 7 cycles             27             30
a poll every 2 cycles             36             30
a poll every 3 cycles             27             30
a lock held with a waiter         32             30
responses held back               78             80
================================= ============== ==============

Longest spell of request ready low in core cycles, against a bound of 97
at 1.111 ns and 100 at 1.000 ns (70 core cycles and three APB cycles).
With no lock held, ``STATUS.active`` read 1 eight APB cycles after the
write in every case (bound 20), and 7.4 and 7.9 APB cycles after the last
release's response with a lock held. The case with the responses held back
is the tightest: a drain times out at exactly 64 cycles, and the last one
ends with the copy handshake.

The fix's and the grade's benches were already at sign-off's limit of
twelve runs, so they take ``activation`` in place of the second random
seed. The same run also needed the bench's guard against resets on clock
edges to work in sign-off's simulator, which read
``longint'($realtime * 1000.0)`` in whole ns; ``$realtime`` now goes
through a ``realtime`` variable first.

Layouts
-------

The change gives every top new base layers, so the base, the ECO revision,
the fix and the grade top were all laid out again; the slices' RTL is
unchanged and the 900 MHz slice rebuilt byte for byte as released in 1.3.
Three things failed on the way, each fixed at its cause.

1. Base placement stopped at legalization, over the 20 um limit::

       legalize 4_place: 18964 cells moved, largest 28.58 um, 189 over 5 um
         28.58 um u_rsp_xbar.g_landing\[6\].u_buffer.land_q\[6\]$_SDFF_PP0_ from 115.92 166.26 to 115.94 137.70

   Global placement had left landing buffer 6 in the notch, as it had on
   the grade's netlist in 1.4. Every top now moves such cells out right
   after global placement (commit e5856c3): 25 cells, up to 28.3 um, and
   legalization then moved no cell over 18.0 um.

2. The metal-only fix stopped on the new ECO layout::

       Error: lqm_top_fix.tcl, 420 fix: old net _12435_ gained a pin, and its wire reaches M4 or above

   ``_12435_`` is status bit 1 of channel 1's error entries, which the
   patch taps and which now runs on M4. With new base layers at every
   level a metal-only fix saves no mask, so the fix is now its patched RTL
   laid out by the base's flow with the ECO's script run on it (commit
   64da445; Itapua-LQM plan, section Revision lqm_top_fix).

3. Sign-off then read the fix's setup at SS 4.9 ps short on one channel
   path, which the router had read at +26.3 ps::

       fail setup/func/SS: -0.004889 ns (at least 0), rsp0_ready to g_channel[0].u_egress.error_sent$_SDFF_PP0_/D

   The ECO script timed and repaired the channel paths on the router's own
   extraction. On the three buffered wires from ``rsp0_ready`` to the
   egress it gave 20.5, 15.7 and 17.0 fF, where OpenROAD's extraction,
   which sign-off runs, gives 21.5, 19.0 and 22.0 fF for the same wires.
   The script now extracts with OpenROAD (commit 64da445). The ECO
   revision then read +26.6 ps on the channel paths and the fix +28.2 ps,
   and sign-off's slack check passed on both.

Figures
-------

The figures of every level come from the clean run of release 1.4
(runs/clean-run-1.4.rst).
