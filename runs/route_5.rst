Prefetch SRAMs apart, hold margin of the ECO stage (route-5, route-6)
=====================================================================

route-5 was built from a clean checkout at commit 75ae047, with ``u_pf_ram1`` 5 um above ``u_pf_ram0`` to clear the
Metal3 spacing markers that DRC found along their seam in route-3. Sign-off without DRC and LVS passed 17 checks, kept
electrical and routing open as listed, and failed slack at the fast corner by 2.5 ps in both modes::

    Startpoint: u_core.u_prefetch.pfa_din[23]$_DFF_PN0_
    Endpoint: u_core.u_pf_ram0.u_mem
                                        -0.0025   slack (VIOLATED)

The ECO stage had repaired hold with 0.1 ns in hand by its own extraction, but sign-off's extraction reads this SRAM data
input about 0.1 ns earlier, so the stage now keeps 0.2 ns (commit db32cf4). route-6 reran the ECO stage on route-5 and
passed slack in every mode and corner, with setup slack unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-6
   * - worst setup slack (func, slow)
     - +1.567 ns
     - +1.568 ns
   * - worst hold slack (func, fast)
     - -0.0025 ns
     - +0.111 ns
   * - worst hold slack (shift, fast)
     - -0.0024 ns
     - +0.056 ns
   * - router markers
     - 0
     - 0
   * - static IR drop at the power virus's power
     - 0.13% (1.56 mV at 74.1 mW)
     - not rerun
   * - placed cells, utilization
     - 40,116, 43.0%
     - 

The GDS of route-6 was not written again and DRC and LVS were not run on it. On route-4, whose layout differs only in
the prefetch SRAM's position and the hold buffers, LVS was clean (27 of 27) and DRC did not finish in the session.
