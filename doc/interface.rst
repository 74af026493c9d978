Siracusa-PPB interface
======================

The bridge is seen from outside through its pads: the PCI Express link (through the PHY), the secondary PCI bus, the
fundamental reset and two test pins. Software sees a type-1 configuration header with a power management capability, a
PCI Express capability and a vendor-specific capability holding the memory BIST result. This document gives every
port, register and behaviour that a testbench needs, and the outcome wherever requests can meet on one address or
resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Pad cell
     - Function
   * - ``pci_ad[31:0]``
     - inout
     - sg13g2_IOPadInOut16mA
     - multiplexed address and data
   * - ``pci_cbe_n[3:0]``
     - inout
     - sg13g2_IOPadInOut16mA
     - command in the address phase, byte enables in data phases
   * - ``pci_par``
     - inout
     - sg13g2_IOPadInOut16mA
     - even parity over AD and C/BE#, one clock after them
   * - ``pci_frame_n``, ``pci_irdy_n``, ``pci_trdy_n``, ``pci_devsel_n``, ``pci_stop_n``
     - inout
     - sg13g2_IOPadInOut16mA
     - PCI bus control (sustained tri-state, pulled up on the board)
   * - ``pci_perr_n``
     - inout
     - sg13g2_IOPadInOut16mA
     - data parity error
   * - ``pci_serr_n``
     - input
     - sg13g2_IOPadIn
     - system error from secondary devices, reported upstream
   * - ``pci_req_n[3:0]``
     - input
     - sg13g2_IOPadIn
     - bus requests of the four external masters
   * - ``pci_gnt_n[3:0]``
     - output
     - sg13g2_IOPadOut16mA
     - bus grants to the four external masters
   * - ``pci_int_n[3:0]``
     - input
     - sg13g2_IOPadIn
     - INTA# to INTD# of the secondary bus
   * - ``pci_clk``
     - input
     - sg13g2_IOPadIn
     - 33.33 MHz secondary bus clock, and the test clock in test mode
   * - ``pci_rst_n``
     - output
     - sg13g2_IOPadOut16mA
     - secondary bus reset
   * - ``pcie_txp``, ``pcie_txn``, ``pcie_rxp``, ``pcie_rxn``
     - analog
     - sg13g2_IOPadAnalog
     - PCI Express lane 0, to the PHY
   * - ``pcie_refclk_p``, ``pcie_refclk_n``
     - analog
     - sg13g2_IOPadAnalog
     - 100 MHz reference clock, to the PHY
   * - ``perst_n``
     - input
     - sg13g2_IOPadIn
     - PCI Express fundamental reset, asynchronous, active low
   * - ``test_mode``
     - input
     - sg13g2_IOPadIn
     - 0 in functional operation
   * - ``scan_en``
     - input
     - sg13g2_IOPadIn
     - scan shift enable, 0 in functional operation

The chip also has five VDD and five VSS core supply pads, four IOVDD and four IOVSS pads for the pad ring, and the PHY's
own VDDPHY and VSSPHY pads.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Figure
   * - PCI inputs
     - valid 15 ns after ``pci_clk`` at the pin (input delay 15 ns), held 2 ns
   * - PCI outputs
     - valid within 16 ns of ``pci_clk`` at the pin (output delay 14 ns), into 10 pF including the pad's own pin
   * - PIPE receive (at the PHY pins)
     - valid 3.2 ns after ``pclk_in``
   * - PIPE transmit (at the PHY pins)
     - set up 3.6 ns before ``pclk_in``
   * - scan (shift mode)
     - ``scan_clk`` 50 ns from the ``pci_clk`` pad, with the PCI budgets

Test pins
---------

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - Effect
   * - 0
     - 0
     - functional operation
   * - 1
     - 1
     - scan shift: ``pci_clk`` clocks every flop, scan in on ``pci_ad[7:0]``, scan out on ``pci_ad[15:8]``
   * - 1
     - 0
     - capture, one pulse per tree as ``pci_ad[18]`` (``pclk`` tree) and ``pci_ad[19]`` (``pci_clk`` tree) enable it;
       ``pci_ad[16]`` shows memory BIST done and ``pci_ad[17]`` shows that all nine SRAMs passed

Configuration registers
-----------------------

Registers not listed read 0 and ignore writes. The extended configuration space (100h and up) reads 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Value or access
   * - 00h
     - Vendor ID, Device ID
     - assigned at integration (``ppb_pkg::VENDOR_ID``, ``ppb_pkg::DEVICE_ID``)
   * - 04h
     - Command
     - I/O Space Enable (bit 0), Memory Space Enable (1), Bus Master Enable (2), Parity Error Response (6), SERR# Enable
       (8) read and write; the rest read 0
   * - 06h
     - Status
     - Capabilities List (4) reads 1; error bits as the PCI Express specification gives for a bridge's primary side
   * - 08h
     - Revision ID, Class Code
     - 01h, 060400h
   * - 0Ch
     - Cache Line Size, Latency Timer, Header Type, BIST
     - Cache Line Size read and write; Header Type 01h; the rest 0
   * - 10h, 14h
     - Base Address Registers
     - 0 (no BARs)
   * - 18h
     - Primary, Secondary and Subordinate Bus Number, Secondary Latency Timer
     - read and write
   * - 1Ch
     - I/O Base, I/O Limit, Secondary Status
     - 16-bit I/O decode (low nibbles 0); Secondary Status bits 8, 11, 12, 13, 14 and 15 write 1 to clear, DEVSEL timing
       medium (01b)
   * - 20h
     - Memory Base, Memory Limit
     - address bits 31:20, read and write
   * - 24h
     - Prefetchable Memory Base and Limit
     - 32-bit decode (low nibbles 0), address bits 31:20
   * - 28h, 2Ch, 30h
     - upper base and limit registers
     - 0
   * - 34h
     - Capabilities Pointer
     - 40h
   * - 3Ch
     - Interrupt Line, Interrupt Pin, Bridge Control
     - Interrupt Line read and write; Interrupt Pin 0; Bridge Control bits 0 (Parity Error Response), 1 (SERR# Enable),
       5 (Master Abort Mode), 6 (Secondary Bus Reset), 10 (Discard Timer Status, write 1 to clear), 11 (Discard Timer
       SERR# Enable)
   * - 40h
     - Power Management capability
     - next 50h, version 3, D0 and D3hot in PMCSR, no PME
   * - 50h
     - PCI Express capability
     - next 70h, version 1, device/port type 0111b (PCI Express to PCI bridge); Max_Payload_Size supported 256 bytes;
       Device Control with the error reporting enables, Max_Payload_Size (default 128 bytes) and Max_Read_Request_Size
       (default 512 bytes); Link Capabilities 2.5 GT/s, x1, port 0, no ASPM; Link Status speed 1, width 1, Data Link
       Layer Link Active
   * - 70h
     - vendor-specific capability
     - next 00h, length 8
   * - 74h
     - memory BIST status
     - bit 0 done; bits 9:1 pass of ``u_replay_ram``, ``u_rx_ram``, ``u_pwd_ram0``, ``u_pwd_ram1``, ``u_pwu_ram0``,
       ``u_pwu_ram1``, ``u_pf_ram0``, ``u_pf_ram1``, ``u_rc_ram``

Flow control
------------

The bridge advertises 8 posted headers and 128 posted data credits (the 2 KB of ``u_pwd``), 8 non-posted headers and 8
non-posted data credits, and infinite completion credits, since every completion it can receive answers a request for
which SRAM space is reserved. Credits of a posted write come back when the write has left ``u_pwd`` on the PCI bus, or at
once when the write is not forwarded.

Secondary bus: the bridge as target
-----------------------------------

Clocks are counted from the address phase (clock 0). The bridge decodes with medium DEVSEL# timing, driving DEVSEL#
from clock 2.

It claims Memory Read, Memory Read Line, Memory Read Multiple, Memory Write and Memory Write and Invalidate when Bus
Master Enable is set and address bits 31:20 lie outside both the memory window and the prefetchable window (a window
whose base is above its limit is empty). It never claims its own cycles, a cycle with an address parity error while
Parity Error Response is set, or I/O, configuration, special cycle, interrupt acknowledge and dual address cycles, which
end in master abort.

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - write, an entry of ``u_pwu`` free and earlier entries committed
     - TRDY# from clock 2, one data phase per clock
   * - write, no entry free or the core domain in reset
     - retry (STOP# without TRDY#)
   * - write reaching a 256-byte boundary, or a data phase whose byte enables would make the memory write TLP illegal
     - the entry ends and a new one starts; without a free entry for the next phase, disconnect without data
   * - write or read with AD[1:0] not 00 (a burst order other than linear)
     - disconnect with the first data phase (TRDY# and STOP# together)
   * - read, core domain in reset, lookup channel busy, or an earlier posted write not yet committed
     - retry at once, no lookup
   * - read, lookup answered RETRY
     - STOP# in the clock after the answer is seen
   * - read, lookup answered DATA by clock 5
     - TRDY# with data two clocks after the answer, one DW per clock up to the deliverable count, STOP# with the last DW
   * - read, lookup answered ABORT
     - target abort (STOP# with DEVSEL# deasserted), Signaled Target Abort
   * - read, no answer by clock 6
     - STOP# at clock 7; the late answer is dropped and the lookup channel stays busy until it arrives

Within a write entry the first DW of a multi-DW entry may have byte enables 1111, 1110, 1100 or 1000, the middle DWs
1111, and the last DW 0001, 0011, 0111 or 1111. AD is driven from clock 2 of a read, with its value undefined until
TRDY#. TRDY#, STOP# and DEVSEL# are driven high for one clock after the last data phase, then released.

Secondary bus: the bridge as master
-----------------------------------

Posted writes go first. A downstream non-posted request waits while ``u_pwd`` holds an entry. Each posted entry is one
Memory Write burst, 64 data phases for a 256-byte write unless the target or the latency timer cuts it. After a retry or
disconnect the bridge holds its request off for 2 clocks and continues at the next DW. No DEVSEL# by clock 5 is a master
abort (FRAME# deasserted from clock 5, IRDY# one clock later): a posted write is discarded, a request returns the
master-abort status, and Received Master Abort is set. A target abort discards the write or returns that status and sets
Received Target Abort. The latency timer counts from FRAME#; once it has reached the Secondary Latency Timer and GNT# is
removed, the next data phase is the last. Software must set the Secondary Latency Timer to at least 48h for a 256-byte
write to leave as one burst of 64 data phases while other masters request the bus. Reads fetch exactly the requested
DWs with the first and last byte enables and 1111 between, and a retried request is repeated until it completes.

Secondary bus: arbitration, parking and parity
----------------------------------------------

The arbiter serves the four external masters and the bridge with rotating priority, starting after the last owner. On a
busy bus GNT# may move in one clock. On an idle bus one clock passes with no GNT# asserted. A master granted on an idle
bus that does not start within 16 clocks is passed over. With no request the bus is parked on the bridge, which then
drives AD to 0, C/BE# to 0000 and PAR one clock later.

PAR is driven one clock after every AD value that the bridge drives. On bad received data (writes to the bridge, reads by
the bridge) PERR# is asserted in the second clock after the data phase when Parity Error Response is set, driven high
for one clock and released. An address or data parity error sets Detected Parity Error. An upstream write with a data
parity error is forwarded unchanged. SERR# on the secondary bus sets Received System Error and sends ERR_FATAL or
ERR_NONFATAL upstream when enabled.
