Read-port pipelining trial
==========================

This run tried the fix that run 02 points to, on the branch ``timing-fix`` of the project's repository (commits
f43924b, 4233cd6 and 070e3b6, not on main). The send and acknowledgment read addresses of the connection table were
made registers loaded a cycle ahead, the acknowledgment row read was registered before the range check, and the
recovery sweep registered a row before judging it. The flow, floorplan and constraints were those of main at 7a464c0.
Synthesis and placement ran at 4 threads; timing was read as in run 02.

=================================  ======================  ======================
clk_core group                     Run 02 (main d23599b)   Run 03 (timing-fix)
=================================  ======================  ======================
WNS / TNS (ps)                     -334.1 / -12,557.5      -99.9 / -6,439.5
Failing endpoints                  167                     142
ack_unit to conn_table sweep       41, worst -334.1        0
ack_unit internal                  4, worst -252.8         0
send_unit classify state           20, worst -145.9        14, worst -91.9
rtt_unit macro to macro            75, worst -74.4         100, worst -99.9
timer_wheel drain decision         17, worst -47.2         26, worst -92.4
=================================  ======================  ======================

clk_tx stayed met (+44.3 ps). The cell count rose from 88,038 to 88,190.

The branch was not merged. Its benches were compared only against the bench of 7a464c0, which still assumed 128
connections, and its sweep change conflicts with the recovery-sweep fix that main took in 5d7c072. What is left after
it: the RTT update between the macro's read data and its write data in the next cycle (-99.9 ps), the drain decision's
connection read, whose address still comes through logic (-92.4 ps, same cure as the acknowledgment port), and the
send classify arithmetic behind the 96-row multiplexer (-91.9 ps), which needs the multiplexer output registered and a
bypass two events deep.
