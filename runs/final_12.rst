Closing run final-12
====================

final-12 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 2946625 with an empty build folder. Against
final-11 only the bench's power virus, the link partner and the sign-off configuration's power table changed. The RTL,
the constraints, the layout scripts and the limits are those of final-11, and the layout came out the same: the final
DEF, the final netlist and the SPEF of each corner are equal byte for byte to final-11's. It took 142 minutes
on 15 cores, side by side with a continuous-integration run. The command's lines and the project's checks are in
``runs/final_12_signoff.txt``.

Verdict
-------

.. code-block:: text

   PASS  power        3 of 3 items passed, 2404 s
   PASS  ir           4 of 4 items passed, 2600 s
   OPEN  routing      5 of 6 items passed, 1735 s
   OPEN  mutants      1 of 2 items passed, 2918 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivor 91 (control): rtl/pw_buffer.sv:449: 'r_pointer_gray != to_gray(read_pointer)' stuck at 1 ...
           note: survivor 109 (control): rtl/cfg_space.sv:411: u_core.u_cfg_space.err_fatal_req is never reset
   PASS  lvs          27 of 27 items passed, 3302 s
   PASS  drc          3 of 3 items passed, 5665 s
   SIGNOFF OPEN siracusa_ppb (not signed off): 28 passed; open: mutants, routing; not applicable: frozen, levels,
   faults, record

Every check but the two open rows passed, among them power and IR drop at the new power, the RTL bench (15 of 15),
the gate-level bench with memory BIST (24 of 24), DRC, LVS (27 of 27) and timing in both modes at every corner. The
routing row again counts only the 67 signal ports on their bond pads. The mutant draw of all modules and its six
survivors are those of final-10 and final-11. The control draw caught 18 of 20 (bar 14), with one more mutant proved equivalent: survivor 106 of final-11, in
the target's wait for an earlier entry, is now caught by the case that ``+test=write_commit`` gained after final-11.
The project's checks passed: scan shift (7,482 flops in 8 chains), the four-state check, idle power (12.2%), the
clock report, the top-layer check, the ``tx_l0s`` code proof, the spare inventory, ``make spef-nets`` and supply
current.

Power virus at the SRAMs' port rate
-----------------------------------

The power virus of final-11 was a finite burst: three rounds of a read and a write per upstream thread and six rounds
of eight downstream writes with two reads. Its traffic covered about 100 us of a 429 us run, and its SRAM enables were
high on 0.6% to 17.8% of their clock edges from link up on (``make sram-duty`` on final-11's dump). Sign-off's IR and
current-density checks ran at its power, with the SRAMs at 0.45 mW of the chip's 59.5 mW.

Two changes followed. The virus's nine streams now loop until 250 us after all have started, and the link partner
NAKs one TLP of the chip every 10 us, so the replay buffer is read too (commit f25c225). Traffic still cannot reach an
SRAM's port rate, because each direction of the link carries one word every two ``pclk`` cycles and the B ports share
the secondary bus, so sign-off's power adds to each SRAM both ports accessed on every clock edge at the largest energy
of an edge in the typical Liberty, 51.25 mW for the nine (commit 2946625, ``power.macro_mw``).

The first runs of the new virus failed, and each failure was mended in the bench before final-12:

* The partner flagged TLPs that arrived after its own forced NAK, ahead of the sequence number that it expected
  (``TLP with sequence number 43, expected 42``). The chip had sent them before the NAK reached it, which the base
  specification allows. The partner now drops such TLPs for 512 cycles after a NAK and still flags them after that.
  The same run found 64 words of host memory missing at the end, the last upstream write of a thread still in flight
  when the run stopped. Each upstream round now ends with its read, which the bridge sends behind the write.
* ``the partner sent 23 of the virus's 25 NAKs``: a request for a NAK was replaced by the next one when the chip sent
  no TLP within 10 us. Each request now waits until its NAK has gone out.
* The simulator stopped with ``Null pointer dereferenced`` at the wait on the NAK count, which read a variable of the
  task from a process forked by it. The count is now a variable of the bench.
* A trial of the sign-off power and IR checks on final-11's database failed with ``the workload test=power_virus
  fails on the final netlist``, because it ran the bench with the second fault. Run again with the mended bench, it
  gave the figures that final-12 repeats.

The SRAM enables in the virus, from link up to the end of the run (297.2 us, of which the streams take 254.0 us), on
final-12's netlist:

.. code-block:: text

   SRAM u_core.u_replay_ram.u_mem A_MEN 21.38% toggles 7888
   SRAM u_core.u_rx_ram.u_mem A_MEN 0.48% toggles 72
   SRAM u_core.u_pwd_ram0.u_mem A_MEN 3.45% toggles 2560
   SRAM u_core.u_pwd_ram0.u_mem B_MEN 12.92% toggles 80
   SRAM u_core.u_pwu_ram0.u_mem B_MEN 12.92% toggles 40
   SRAM u_core.u_pf_ram0.u_mem B_MEN 12.92% toggles 40
   SRAM u_core.u_rc_ram.u_mem B_MEN 6.46% toggles 20

The B ports add up to 84% of the ``pci_clk`` edges, the share of the bus's clocks that carry data (7,168 data phases
in the 254 us window).

.. list-table::
   :header-rows: 1

   * - Figure
     - final-11 (finite virus)
     - trial on final-11's database (finite virus, SRAM charge)
     - final-12 (sustained virus, SRAM charge)
   * - power, whole chip
     - 59.51 mW
     - 110.75 mW
     - 117.55 mW
   * - core power (pads and PHY taken off)
     - 12.14 mW
     - 63.38 mW
     - 63.73 mW
   * - pad power
     - 47.36 mW
     - 47.36 mW
     - 53.82 mW
   * - worst drop, VDD
     - 0.78 mV (0.065%)
     - 2.29 mV (0.191%)
     - 2.30 mV (0.192%)
   * - worst drop, VSS
     - 1.11 mV (0.092%)
     - 2.76 mV (0.230%)
     - 2.78 mV (0.232%)
   * - worst drop at 1.25 times (limit 2%)
     - 0.115%
     - 0.287%
     - 0.289%
   * - current into the grid per net
     - 10.1 mA
     -
     - 53.1 mA
   * - supply current, worst segment at 1.25 times
     - 22.9% (VSS Metal1 finger, ``hold13417``)
     -
     - 23.1% (the same finger)
   * - SRAM supply strips (Metal4), worst
     - 0.99% (``u_pf_ram0``)
     -
     - 7.1% (``u_pwd_ram0``)

The worst VSS pin stays ``hold13117`` at (1014.8, 752.4) um in the link-layer spot beside the PHY. The worst VDD pin
moves from a ``pclk`` tree buffer at (1400, 1180) um to ``clkbuf_3_0__f__00927_`` at (1034.4, 726.2) um, in the same
spot. The sustained virus adds 6.8 mW over the trial, mostly in the pads (the PCI bus busier for longer) and 0.35 mW in
the core. No strap or buffer was moved, since the drop at 1.25 times stays a seventh of the limit.

The power and IR items of sign-off, then the supply-current check:

.. code-block:: text

   total 117.6 mW on the run test=power_virus, mode func, corner typ_1p20V_25C
   drop/VDD 0.19175 % (at most 1.6), 2.3 mV at clkbuf_3_0__f__00927_ (1034.38, 726.183)
   drop/VSS 0.23158 % (at most 1.6), 2.78 mV at hold13117 (1014.78, 752.436)
   WORST VSS Metal4 0.6258 mA in 4.420 um (pin u_core.u_pwd_ram0.u_mem/VSS!), limit 8.8400 mA, 7.08%
   WORST VSS Metal1 0.0600 mA in 0.260 um (pin hold13417/VSS), limit 0.2600 mA, 23.09%
   supply current check: passed

What was not done
-----------------

The SRAM charge is an upper bound, not a run: the design never reads and writes one port in the same cycle and reaches
neither port rate in traffic. Dynamic drop was not analysed. The layout is final-11's, so no layout stage was judged
again on its own. The directed runs of the secondary bus rules still run in the command's mutant and coverage checks
only.
