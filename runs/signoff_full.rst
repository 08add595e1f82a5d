First whole sign-off run
========================

Run: ``signoff run signoff/wve.toml --out build/signoff/full`` on the routed
layout of commit 4a4394e (layout and configuration) with 8 lanes, 49
minutes on 8 threads. The testbench in that run was an unfinished version
with a failing run, so the bench, coverage, mutant and gate-level verdicts
of this run are superseded by the later runs named below. Excerpts of the
report are in ``signoff_full_excerpt.txt``.

Verdict: SIGNOFF FAIL, 22 checks passed. DRC, LVS, routing, grid, macros,
placement, crossings, equiv, rtl, structure, power, IR drop, clocks, sdc,
constrained, exceptions, corners, goals and size pass.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss_100C_1v60
     - -0.382 (3 endpoints, TNS -0.565)
     - +0.538
   * - func
     - tt_025C_1v80
     - +2.025
     - +0.251
   * - func
     - ff_n40C_1v95
     - +2.754
     - +0.151
   * - shift
     - ss_100C_1v60
     - +6.537
     - +0.538
   * - shift
     - tt_025C_1v80
     - +7.884
     - +0.251
   * - shift
     - ff_n40C_1v95
     - +8.403
     - +0.151

Other figures: die 4010.16 x 1571.28 um, utilization 58.6%, 73,906
synthesized cells, clock latency 4.49 ns with 0.42 ns skew and 122 ps clock
slew, power 200.5 mW on the workload (macros 77.8 mW), static drop 2.44%
(43.9 mV, limit 3%), 10.06 m of wire, 0 router violations, 0 DRC markers.

Failures and causes
-------------------

Setup at the slow corner misses on three bridge write inputs
(br_wr_data[146] to u_host_wr.data_q[146], -0.382 ns) and one read response
output (-0.035 ns). The 609 bridge and command pins are packed into the
west 540 um of the north edge, and the 551 bridge port registers spread up
to 2.7 mm from them. A placement region that held the registers at the
corner made the NW corner 2,500% congested and global routing failed, so it
was taken back. The next attempt spreads the bridge pins and registers or
moves the log macro out of the corner; the 4.2 ns budget stays.

31 pins exceed the 0.75 ns slew limit at the slow corner (worst 1.92 ns on a
repair buffer under the north pin rows), and 6 nets into the din0 pins of
line-buffer macro 4 break the met4 antenna ratio (2,652 to 5,122 against
400), which the router's own check does not see because the SRAM view
states no gate area on those pins for it. Diodes at the SRAM pins before
detailed routing, and a slew repair with extracted parasitics, are the next
fixes.

The gate-level runs failed from the all-ones start at edge 0, because the
bench checked br_rsp_valid before the first reset. The bench now ignores it
until then (commit edf3834).
