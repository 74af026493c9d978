Closing run final-11
====================

final-11 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit d0dbfcc with an empty build folder. It is
the first layout of the RTL with five faults of the secondary bus mended, laid out anew from synthesis on. Against
final-10 (release 1.3) the RTL of ``pci_arbiter``, ``pci_target`` and ``pci_post_writer`` changed, with one port
between ``pci_io``, ``ppb_core`` and the arbiter, and the bench gained five directed runs. The constraints, the layout
scripts, the floorplan and the limits are those of final-10. It took 163 minutes on 15 cores, side by side with the continuous-integration run of the same commit: about 10 for synthesis and the layout, about 50 for the seal ring and metal fill, and 111 for the sign-off command, whose DRC took 6,666 s. The command's lines and the project's checks are
in ``runs/final_11_signoff.txt``.

Verdict
-------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1097 s
   OPEN  routing      5 of 6 items passed, 2090 s
   OPEN  mutants      1 of 2 items passed, 3091 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivor 106 (control): rtl/pci_target.sv:325: '!transfer' stuck at 0 in 'burst_first && !transfer'
   PASS  drc          3 of 3 items passed, 6666 s
   SIGNOFF OPEN siracusa_ppb (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, levels,
   faults, record

Every check but the two open rows passed: timing in both modes at every corner, crossings, equivalence, the RTL bench
(15 of 15), the gate-level bench with memory BIST on the final netlist (24 of 24), coverage, DRC with no marker, LVS
(27 of 27), IR drop, antennas, the grid and parasitics. The routing row again counts only the 67 signal ports on their
bond pads, and the mutant draw of all modules and its six survivors are those of final-10. The control draw caught 17
of 20 (bar 14), with one new survivor, 106, in the target's wait for an earlier entry; commit 10cbda0 added a case to
``+test=write_commit`` that fails with this mutant applied by hand to a copy of the RTL and passes on the RTL. The
command's mutant check has not been run on that bench. ``make signoff`` itself ended with an error, since the
idle-power check failed (below).

The project's checks passed: scan shift (7,482 flops in 8 chains, 72 spare flops held on their tie nets), the
four-state check, the clock report, the top-layer check, the ``tx_l0s`` code proof, the spare inventory and
``make spef-nets``.

The five faults
---------------

Each fault was seen at the pins with legal input, and each has a run of its own that failed on the RTL of release 1.3
(commit 3a2a9b2 with the new bench) and passes on d0dbfcc. The five runs stand as a second bench of the same top in the
sign-off configuration, since the main bench has the twelve runs that the command allows, so the command's mutant and
coverage checks run them and its bench and gate-level checks do not.

.. list-table::
   :header-rows: 1

   * - Run
     - Cause in the RTL of release 1.3
     - First messages before the repair
   * - ``write_commit``
     - ``pci_post_writer`` committed the open entry of ``u_pwu``, once its words were written, only after the burst
       had ended (``burst_active`` low). A write claimed before that, after a last data phase that cannot join its
       entry or a 256-byte boundary near the end of a burst, puts the target in WRITE, which holds its first TRDY#
       until the commit, so each waited for the other.
     - ``pci monitor: bridge gave neither TRDY# nor STOP# within 8 clocks of the address phase``, then the following
       write of master 2 not finished within 20 us
   * - ``write_entries``
     - In the first data phase of a burst, ``pci_target`` asserted TRDY# for the next phase without the free-entry
       test of the later phases, so a second phase that needs an entry of its own was taken with none free. The
       entry count then held one entry that never commits, and every later write and read waited for it.
     - ``TRDY# took the second data phase of the write to 30040200 with no entry free``, then the word at 30040204
       not upstream after the credits returned and the 8-clock check on the next write
   * - ``arbiter_pass_over``
     - ``pci_arbiter`` left the passed-over master out of the rotation only while it still held GNT#, and rotated from
       ``last_start``, which moves only when a transaction starts, so the same master was first again after the free
       clock.
     - ``GNT#1 removed after 17 idle clocks, expected 16``, ``GNT#1 next after 1 clocks, expected GNT#2``, and no
       write of masters 2, 3 and 0 done in 100 clocks
   * - ``arbiter_idle``
     - The arbiter took the idle state from ``bus_frame_q`` and ``bus_irdy_q``, the bus one edge old, so in the clock
       after a last data phase the bus looked busy and GNT# moved in one clock onto an idle bus (and the bridge's
       park followed at once).
     - ``GNT#0 asserted in clock 7, right after GNT#1 met the idle bus in clock 6``, the monitor's existing check
       ``GNT# passed between masters on an idle bus without an idle clock``, and ``AD driven by master 1 and in the
       next clock by master 0, with no turnaround clock``
   * - ``arbiter_rotation``
     - ``last_start`` took the new owner one clock after the address phase was registered, so the decision of that
       clock rotated from the owner before.
     - ``write to 80040c10, requests from clock -1, GNT#2 in clock 2 ahead of master 1``, against a bench target and
       against the bridge

The repairs (commits 59c6e8e and 7ec021f):

* The writer also commits the open entry while the new burst has queued nothing (``burst_first``), since that burst's
  first data phase always starts an entry of its own and waits for the commit.
* The first data phase goes through the free-entry test like every later phase, and without a free entry the next
  phase is disconnected without data.
* A first data phase that still waits for an earlier entry at clock 6 is retried at clock 7, so the 8-clock rule holds
  whatever the queue holds. The longest write response in ``write_commit`` is 7 clocks.
* The arbiter takes FRAME# and IRDY# from the pads, as sampled at the edge where the grant register loads, and rotates
  from the master of an address phase from that edge on (``last_owner``), and from a passed-over master once it loses
  its grant.

The twelve runs of the main bench pass on both RTLs, so none of them had met these cases. A first bench commit
(79c24c2) had a second case in ``write_entries`` that counted the held entries before the earlier writes had all gone
upstream, so it held all eight entries and failed on the repaired RTL. The local CI run of that commit failed the
mutant and coverage checks on it ("with no mutant on, run test=write_entries ... does not pass"), a first closing run
at 79c24c2 was stopped during the metal fill, and d0dbfcc mended the test.

Against final-10
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - final-10 (release 1.3)
     - final-11
   * - cells after synthesis (sign-off count)
     - 31,474
     - 31,239
   * - standard-cell area
     - 829,043 um2
     - 830,317 um2 (44.5% of the core with the macros, by the floorplan check's sum on the final DEF)
   * - setup, functional (slow, typical, fast)
     - +1.190, +3.041, +3.433 ns
     - +1.127, +2.872, +3.316 ns
   * - hold, functional (slow, typical, fast)
     - +0.385, +0.221, +0.127 ns
     - +0.372, +0.217, +0.116 ns
   * - setup, shift (slow, typical, fast)
     - +6.481, +11.669, +14.478 ns
     - +6.325, +11.573, +14.414 ns
   * - hold, shift (slow, typical, fast)
     - +0.385, +0.221, +0.127 ns
     - +0.372, +0.217, +0.116 ns
   * - clock skew at the registers, slow corner (``pclk``, ``pci_clk``)
     - 120 ps, 232 ps
     - 109 ps, 230 ps
   * - wire length
     - 3,208,378 um
     - 3,225,998 um
   * - power virus, whole chip
     - 59.22 mW
     - 59.51 mW
   * - standard cells, full load, idle, idle over full load
     - 6.62 mW, 0.82 mW, 12.4%
     - 6.87 mW, 0.84 mW, 12.2%
   * - IR drop at the virus's power, VDD and VSS
     - 0.063%, 0.082%
     - 0.065%, 0.092%
   * - supply current, worst segment at 1.25 times the virus
     - 19.1%
     - 22.9% (a Metal1 cell finger on VSS)
   * - mutants caught, all and control
     - 24 of 30, 18 of 20
     - 24 of 30, 17 of 20
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The worst setup path at the slow corner is again the enable of the ``pclk`` branch gate 8, now from
``u_dll_tx.u_replay_buffer.write_seq[0]`` (+1.127 ns). The arbiter's new paths from the FRAME# and IRDY# pads to its
grant register are not among the worst; the worst ``pci_clk`` path is the AD output enable (+3.078 ns). Synthesis
gives 235 fewer cells for a few dozen gates of change, which follows the mapper's restructuring of the flat netlist,
as in final-10. The router's own check left six violations, five TopMetal2 shorts of the I/O supplies at the pad
ring's south-west corner cell and one Metal4 spacing on ``VSSPHY`` at the PHY. A layout run of commit 3a2a9b2 on this
machine left the same six. The sign-off DRC judges the drawn layout.

Idle power
----------

The idle-power check failed in this run on every one of its six runs of the final netlist: the upstream writes of the
workload master-aborted, and the idle runs saw PM_Enter_L1 in D0 and L0s with ASPM Control clear. The same runs built
from the bench of commit 3a2a9b2 failed the same way on this netlist, while the command's gate-level runs of the same
netlist passed from three random starts and from all ones. The check starts every register at a random value, and the
simulator applies a flop's asynchronous reset only on its falling edge, so a reset synchronizer whose output starts
low gives the registers behind it no reset, most likely configuration registers here. Commit eb53c52 starts every
register at one, and the check then passed on final-11's build (six runs, 6 minutes):

.. code-block:: text

   idle resting in L1 over full load: 4.9% (for reference)
   idle with L0s alone over full load: 29.1%, over power virus: 27.0% (for reference)
   idle in L0 (ASPM disabled) over full load: 43.8%, over power virus: 40.8% (for reference)
   idle over full load: 12.2% (at most 15%)
   POWER PASS

Because the idle-power check failed, ``make signoff`` stopped before the supply-current check. ``make supply-current``
was run by hand on final-11's build and passed: 964,399 resistors at 1.25 times the virus, worst 22.9% of its limit
(VSS Metal1 at ``hold13417``). On the clock wires, 145 ``pclk`` nets and 5 ``pci_clk`` nets have an RMS estimate above
the DC limit, which the kit gives no limit to judge.

Parasitics
----------

The command's extraction joins every net of final-11's layout at all three corners, and the parasitics rows that stood
for ``net9190`` of final-9 and final-10 are taken out of the open items. ``make spef-nets`` passed on the hand-off SPEFs
(44,324 nets at each corner).

What was not done
-----------------

The repairs are a new layout, not a metal-only fix on release 1.3's layout. They change the grant and rotation logic of
the arbiter, the target's WRITE state and clock counter and the writer's commit, and the layout is rebuilt from
synthesis, so no ECO script or metal patch was made and none is kept.

The five directed runs were not run on the synthesized or final netlists, since the command's gate-level check runs
the main bench only. The equivalence proofs of the netlists against the RTL stand for them there.

The bench's weaknesses in these runs: every bench target decodes with medium DEVSEL# timing, so the bus is never idle at
clock 2 of a transaction, and before the repair the rotation fault shows only as a wrong GNT#2 for one clock, which
GNT#1 replaces at the first idle clock, and never as master 2 starting first. The AD turnaround check takes the
bridge as driving when no bench agent drives AD and AD is not all ones, so a bridge driving all ones is not seen, and
C/BE# and PAR turnarounds are not checked. Two waits in the arbitration runs have no bound of their own and end at the
bench watchdog if their set-up step never happens.
