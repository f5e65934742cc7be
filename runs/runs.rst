Runs
====

One row per run that decided something. Slack is at the slow corner for
setup and at the fast corner for hold, with 5% OCV and the specification's
uncertainty; "flow" figures are the flow's own timing, "sign-off" figures
come from the sign-off command.

============================ ======= ========= ============== ========= ======= ======== ===== ======== ==================
Run                          Commit  Level     Stage reached  WNS (ps)  TNS     Hold     Over- DRC      Area (um2)
                                                                                (ps)     flow
============================ ======= ========= ============== ========= ======= ======== ===== ======== ==================
first synthesis, depth 8     8dcde27 slice     placement      +105      0       +10.2    --    --       die 5,293
first synthesis, depth 8     8dcde27 top       placement      +81       0       +32.3    --    --       --
depth 12 placement           e86fd18 slice     placement      +77       0       +11.0    --    --       die 5,698
depth 12 placement           e86fd18 top       placement      +69       0       +27.8    --    --       die 227,577
first routing, flow          e6adba0 slice     GDS            +38       0       +9.3     0     0        die 5,698
first routing, flow          e6adba0 top       GDS            +110      0       +8.1     0     0        die 227,577
timing and layout, sign-off  e6adba0 slice     GDS            +62       0       +6.5     0     0        cells 1,232
timing and layout, sign-off  e6adba0 top       GDS            +136      0       +3.3     0     0        cells 4,568
whole sign-off, PASS         e6adba0 slice     GDS            +62       0       +6.5     0     0        cells 1,232
whole sign-off, FAIL         e6adba0 top       GDS            +136      0       +3.3     0     121      cells 4,568
M2 rails, flow               1e64cdb top       GDS            +54       0       +8.2     0     0        die 227,577
whole sign-off, PASS         72f639c slice     GDS            +62       0       +6.5     0     0        cells 1,232
whole sign-off, PASS         e49c360 top       GDS            +86       0       +7.3     0     0        cells 4,717
ECO, whole sign-off, PASS    846c47f top ECO   GDS            +14       0       +6.3     --    0        cells 4,727
clock balance, flow          b89b754 top       GDS            +89       0       +7.1     0     0        die 227,577
clock balance, slack, FAIL   b89b754 top       GDS            +128      0       -1.4     0     --       die 227,577
routed repair, slack, PASS   8c87d4e top       GDS            +128      0       +7.4     0     --       die 227,577
ECO slew aim, slack, PASS    62cd56b top ECO   GDS            +26       0       +6.9     0     --       die 227,577
clean run, PASS              068d491 slice     GDS            +62       0       +6.5     0     0        cells 1,232
clean run, PASS              068d491 top       GDS            +128      0       +7.4     0     0        cells 4,521
clean run, PASS              068d491 top ECO   GDS            +26       0       +6.9     0     0        cells 4,531
release 1.0, PASS            2c4cb38 slice     GDS            +62       0       +6.5     0     0        cells 1,232
release 1.0, PASS            2c4cb38 top       GDS            +128      0       +7.4     0     0        cells 4,521
release 1.0, PASS            2c4cb38 top ECO   GDS            +26       0       +6.9     0     0        cells 4,531
scan by branch, first try    --      top       GDS            +118      0       +10.1    0     0        cells+taps 4,525
scan by branch, sign-off     63f8f4a top       GDS            +127      0       +11.7    0     --       cells 4,161
scan by branch, sign-off     63f8f4a top ECO   GDS            +39       0       +11.7    0     --       cells 4,174
clean run 1.1, PASS          5e7759e slice     GDS            +62       0       +6.5     0     0        cells 1,232
clean run 1.1, PASS          5e7759e top       GDS            +127      0       +11.7    0     0        cells 4,161
clean run 1.1, PASS          5e7759e top ECO   GDS            +39       0       +11.7    0     0        cells 4,174
release 1.1, PASS            e1c7bef slice     GDS            +62       0       +6.5     0     0        cells 1,232
release 1.1, PASS            e1c7bef top       GDS            +127      0       +11.7    0     0        cells 4,161
release 1.1, PASS            e1c7bef top ECO   GDS            +39       0       +11.7    0     0        cells 4,174
spares, ECO over 4%, FAIL    --      top ECO   GDS            +17       0       +15.6    --    0        722 cells changed
spares, sign-off timing      8796799 top       GDS            +127      0       +2.9     0     --       cells 4,184
spares, sign-off timing      8796799 top ECO   GDS            +70       0       +2.8     0     --       cells 4,191
fix, routing FAIL            8796799 top fix   GDS            +70       0       +3.4     0     3        cells 4,191
clean run, ECO route FAIL    9f9725b top ECO   GDS            --        --      --       --    59       --
ECO pins 6 um, flat FAIL     54377d6 top ECO   GDS            +33       0       +11.4    0     0        skew 116.0 ps
slice pins 4% late, flat     c135ead top       GDS            --        --      --       0     0        skew 73.6 ps
slice pins 4% late, flat     c135ead top ECO   GDS            --        --      --       0     0        skew 91.6 ps
fix, electrical FAIL         c135ead top fix   GDS            --        --      --       --    0        slew 336 ps
hold buffers, area over goal c135ead top       GDS            +74       0       +10.6    0     0        cells+taps 4,469
delay cells in CTS, fix FAIL  --      top fix   GDS            --        --      --       --    12       pins walled in
clean run 1.2, PASS          a1e67d0 slice     GDS            +51       0       +7.9     0     0        cells 1,243
clean run 1.2, PASS          a1e67d0 top       GDS            +127      0       +11.1    0     0        cells 4,232
clean run 1.2, FAIL          a1e67d0 top ECO   GDS            +30       0       +4.8     0     0        port skew 56.5 ps
clean run 1.2, FAIL          a1e67d0 top fix   GDS            +29       0       +4.1     0     0        port skew 56.9 ps
sized gates, sign-off part   --      top       GDS            +26       0       +8.1     --    --       cells 4,236
sized gates, sign-off part   --      top ECO   GDS            +25       0       +6.6     --    --       port skew 23.6 ps
clean run 1.2, PASS          7738444 slice     GDS            +51       0       +7.9     0     0        cells 1,243
clean run 1.2, PASS          7738444 top       GDS            +26       0       +8.1     0     0        cells 4,236
clean run 1.2, PASS          7738444 top ECO   GDS            +25       0       +6.6     --    0        cells 4,245
clean run 1.2, PASS          7738444 top fix   GDS            +25       0       +6.6     --    0        cells 4,245
release 1.2, PASS            8f894df slice     GDS            +51       0       +7.9     0     0        cells 1,243
release 1.2, PASS            8f894df top       GDS            +26       0       +8.1     0     0        cells 4,236
release 1.2, PASS            8f894df top ECO   GDS            +25       0       +6.6     --    0        cells 4,245
release 1.2, PASS            8f894df top fix   GDS            +25       0       +6.6     --    0        cells 4,245
placement, fence, flow       904e284 top       placement      --        --      --       --    --       largest move 84.4 um
elbow opened, sign-off       904e284 top       GDS            +140      0       -2.2     0     --       cells 4,060
last hold stage, sign-off    ce31535 top       GDS            +140      0       +2.0     0     --       cells 4,061
ECO on it, sign-off          ce31535 top ECO   GDS            +45       0       +1.0     --    --       --
release 1.3 record, PASS     e4e7e92 slice     GDS            +51       0       +10.1    0     0        cells 1,190
release 1.3 record, PASS     e4e7e92 top       GDS            +140      0       +2.0     0     0        cells 4,061
release 1.3 record, PASS     e4e7e92 top ECO   GDS            +44       0       +2.1     --    0        cells 4,062
release 1.3 record, PASS     e4e7e92 top fix   GDS            +44       0       +2.1     --    0        cells 4,062
release 1.3, PASS            b51c722 slice     GDS            +51       0       +10.1    0     0        cells 1,190
release 1.3, PASS            b51c722 top       GDS            +140      0       +2.0     0     0        cells 4,061
release 1.3, PASS            b51c722 top ECO   GDS            +44       0       +2.1     --    0        cells 4,062
release 1.3, PASS            b51c722 top fix   GDS            +44       0       +2.1     --    0        cells 4,062
1 GHz first top, FAIL        --      top1GHz   placement      --        --      --       --    --       legalization 31.2 um
1 GHz grade, flow            4d2a1df slice1GHz GDS            +47       0       +9.6     0     --       die 5,698
1 GHz grade, sign-off OPEN   4d2a1df slice1GHz GDS            +44       0       +9.4     0     0        cells 1,202
1 GHz grade, sign-off OPEN   4d2a1df top1GHz   GDS            +76       0       +2.9     0     0        cells 4,067
1 GHz slice hold, slack FAIL 71a66bb slice1GHz GDS            +45       0       +5.8     0     --       cells 1,217
1 GHz grade, sign-off OPEN   e72c056 slice1GHz GDS            +45       0       +7.9     0     0        cells 1,217
1 GHz grade, sign-off OPEN   e72c056 top1GHz   GDS            +110      0       +4.4     0     0        cells 4,119
activation, place FAIL       069c5b1 top       placement      --        --      --       --    --       legalization 28.6 um
activation, fix script FAIL  e5856c3 top fix   GDS            --        --      --       --    --       bit 1 net on M4
activation, fix slack FAIL   --      top fix   GDS            -4.9      -4.9    +4.0     --    --       cells 4,067
ECO on OpenROAD's wires      64da445 top fix   GDS            +28       0       +4.0     --    --       295 changed
release 1.4 record, PASS     21415ce slice     GDS            +51       0       +10.1    0     0        cells 1,190
release 1.4 record, PASS     21415ce top       GDS            +97       0       +7.8     0     0        cells 4,091
release 1.4 record, PASS     21415ce top ECO   GDS            +35       0       +8.2     --    0        cells 4,092
release 1.4 record, PASS     21415ce top fix   GDS            +26       0       +4.0     --    0        cells 4,066
release 1.4 record, PASS     21415ce slice1GHz GDS            +45       0       +7.9     0     0        cells 1,217
release 1.4 record, PASS     21415ce top1GHz   GDS            +89       0       +2.7     0     0        cells 4,051
============================ ======= ========= ============== ========= ======= ======== ===== ======== ==================

Records: `first synthesis and QUEUE_DEPTH <first-synthesis.rst>`_,
`smallest QUEUE_DEPTH <queue-depth.rst>`_, `mutants <mutants.rst>`_,
`first routing <first-routing.rst>`_, `slice sign-off <slice-signoff.rst>`_, `top IR drop <top-ir.rst>`_, `first top sign-off <top-signoff-first.rst>`_,
`second top sign-off <top-signoff-second.rst>`_, `first ECO run <eco-first.rst>`_,
`clock balance and the ECO's room <clock-balance.rst>`_, `DRC on further windows <drc-seeds.rst>`_,
`clean run <clean-run.rst>`_, `releases 1.0 to 1.3 <release.rst>`_,
`scan chains along the clock tree <scan-recovery.rst>`_, `clean run of release 1.1 <clean-run-1.1.rst>`_,
`spare cells and the metal-only fix <metal-fix.rst>`_, `clean run of release 1.2 <clean-run-1.2.rst>`_,
`port skew of the ECO revision <port-skew.rst>`_,
`margin recovery <margin-recovery.rst>`_, `clean run of release 1.3 <clean-run-1.3.rst>`_,
`speed grade at 1 GHz <speed-grade.rst>`_, `activation repair <activation.rst>`_,
`clean run of release 1.4 <clean-run-1.4.rst>`_.
