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

While ``pci_rst_n`` is asserted in functional mode, GNT# is driven high, and AD, C/BE#, PAR, FRAME#, IRDY#, TRDY#,
DEVSEL#, STOP# and PERR# are not driven.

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
     - capture, one pulse per tree as ``pci_ad[18]`` (``pclk`` tree) and ``pci_ad[19]`` (``pci_clk`` tree) enable it.
       Memory BIST runs below the same root gates, so its clocks pass only while the tree's enable (or ``scan_en``) is
       high. ``pci_ad[16]`` shows memory BIST done and ``pci_ad[17]`` shows that all nine SRAMs passed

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
     - ``ppb_pkg::REVISION_ID`` (01h), 060400h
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
       (default 512 bytes); Link Capabilities 2.5 GT/s, x1, port 0, ASPM Support L0s and L1 (11b), L0s Exit Latency
       100b, L1 Exit Latency 011b, Clock Power Management 0, Data Link Layer Link Active Reporting Capable 0, as an
       upstream port must have it; Link Control ASPM Control (bits 1:0, 00b after reset, bit 0 allows L0s entry, bit 1
       allows the bridge to ask for L1), Common Clock Configuration and Extended Synch; Link Status speed 1, width 1,
       Data Link Layer Link Active 0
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
which SRAM space is reserved. Credits of a posted write come back when the write has left ``u_pwd`` on the PCI bus, or
at once when the write is not forwarded. UpdateFC for posted and non-posted credits is sent at the next packet boundary
after credits are freed, and for both every 3,750 ``pclk`` cycles (30 us) of L0 and L0s while the data link layer is up.
The interval pauses in L1 and Recovery and goes on from its count afterwards.

Requests from the link
----------------------

Requests are routed by their start address or bus number. A request that is not forwarded gets an Unsupported Request
(UR): a posted request is dropped and its credits return at once, a non-posted one is answered with a UR completion.

.. list-table::
   :header-rows: 1

   * - Request
     - Forwarded when
     - Result on the secondary bus
   * - memory write
     - Memory Space Enable, and address bits 31:20 inside the memory or the prefetchable window
     - one Memory Write burst; a write that runs past the limit is forwarded whole
   * - memory read, up to 256 DW
     - as for a write
     - Memory Read Multiple for more than 1 DW in the prefetchable window, else Memory Read; exactly the requested DWs
   * - I/O read or write
     - I/O Space Enable, address bits 31:16 zero and bits 15:12 inside the I/O window
     - I/O cycle with AD[1:0] at the first enabled byte
   * - configuration type 0
     - device 0, function 0
     - none (the bridge's own registers); any other device or function is UR
   * - configuration type 1, bus equal to Secondary Bus Number, device 0 to 15
     - always
     - type 0 cycle with IDSEL on AD[16 + device], function on AD[10:8], register on AD[7:2], AD[1:0] = 00
   * - configuration type 1, bus above Secondary and up to Subordinate Bus Number
     - always
     - type 1 cycle with bus, device, function and register in AD[23:2], AD[1:0] = 01

A 4-DW header with upper address bits 0 counts as a 32-bit request. A non-zero upper address, a memory read longer than
256 DW, a locked read (answered with a locked completion), a type 1 request with a non-zero extended register, and a
device number from 16 on the secondary bus are UR. A poisoned memory write is dropped, and a poisoned I/O or
configuration write is UR. A TLP is malformed, dropped with its credits returned and reported as a fatal error, when its
type is unknown, its payload exceeds Max_Payload_Size, an I/O or configuration request has a length other than 1, a
Last DW BE other than 0000, a TC or attribute other than 0 or a 4-DW header, a memory request breaks the byte-enable
rules or crosses a 4 KB boundary, or the DW count differs from the header. An ECRC digest is removed and not checked.

Non-posted requests wait in arrival order in ``u_rx_ram`` (8 slots). A forwarded request is issued only after every
downstream write received before it has finished on the secondary bus, one at a time. A master abort on the secondary
bus gives a UR completion, a target abort a Completer Abort and Signaled Target Abort. While the secondary bus is in
reset, a request for it is answered at once as if master-aborted, and a posted write for it is discarded with its
credits returned.

Completions are split at 64-byte boundaries into pieces of at most Max_Payload_Size. Byte Count gives the bytes
remaining and Lower Address the first byte of each piece (0 for I/O and configuration). An upstream memory write is
sent with a 3-DW header, TC 0 and tag 0, split on Max_Payload_Size boundaries. The transmitter sends posted writes
first, then messages, then the bridge's own completions, then read completions, then prefetch reads; messages, own
completions and reads wait while ``u_pwu`` holds an entry, and a read completion waits only for its own ordering record.

Messages
--------

INTA# to INTD# of the secondary bus are forwarded as Assert_INTx and Deassert_INTx on every change, without swizzling,
lowest line first. PME_Turn_Off is answered with PME_TO_Ack. PM_Active_State_Nak ends a pending request for
active-state L1 and is otherwise consumed. INTx, PM_PME, PME_TO_Ack,
Set_Slot_Power_Limit, Vendor Defined Type 1 and Unlock messages from the link are consumed. Vendor Defined Type 0 and
unknown codes are UR. A completion for another requester ID, or a locked completion, is an Unexpected Completion.

.. list-table::
   :header-rows: 1

   * - Message
     - Sent on
     - Needs
   * - ERR_COR
     - UR of a non-posted request (with UR Reporting Enable), an Unexpected Completion
     - Correctable Error Reporting Enable
   * - ERR_NONFATAL
     - UR of a posted request (with UR Reporting Enable), a completion timeout, a poisoned TLP, a discard timer
       expiry with Discard Timer SERR# Enable
     - Non-Fatal Error Reporting Enable or SERR# Enable
   * - ERR_FATAL
     - a malformed TLP, SERR# on the secondary bus with Bridge Control SERR# Enable
     - Fatal Error Reporting Enable or SERR# Enable

Status bit 14 (Signaled System Error) is set when a non-fatal or fatal message is sent with SERR# Enable. The error
bits of Status and Secondary Status (8 and 11 to 15), Device Status bits 0 to 3 and Discard Timer Status are sticky:
only ``perst_n`` clears them. Device Capabilities reads 8001h (the Endpoint L0s and L1 Acceptable Latency fields
apply to endpoints only and read 000b) and Link Capabilities 0001CC11h. Any non-zero Max_Payload_Size selects 256
bytes. PMCSR accepts D0 and D3hot only, with No_Soft_Reset set, and D3hot turns off memory and I/O decoding and Bus
Master Enable.

Power management
----------------

.. list-table::
   :header-rows: 1

   * - Event
     - The bridge
   * - D3hot written to PMCSR
     - completes the write, frees queue entries that hold read data without a discard event, and once idle for 1,000
       cycles (every buffer empty, every queue entry free, nothing to send) sends PM_Enter_L1 until PM_Request_Ack,
       then EIOS, and the link is in L1. Back in L0 while still in D3hot, it asks again after another 1,000 idle cycles.
   * - D0 written to PMCSR
     - ASPM applies again, and the bridge no longer asks for L1 on its own. Register contents are kept (No_Soft_Reset).
       A D0 write that arrives while a request is running is completed after the link has entered L1 and left it.
   * - ASPM Control bit 1 set, in D0
     - after 1,000 idle cycles (8 us) sends PM_Active_State_Request_L1 until PM_Request_Ack (then L1) or a
       PM_Active_State_Nak message. After a Nak it asks again only after another TLP has passed in either direction
       and another 1,000 idle cycles.
   * - PME_Turn_Off received
     - sends PME_TO_Ack, and once it is acknowledged sends PM_Enter_L23 until PM_Request_Ack, then EIOS, and waits in
       electrical idle for ``perst_n``
   * - in D3hot
     - sends no INTx or error message. Status bits are set as usual, and the messages that are then due are sent
       after D0 is written. PME_TO_Ack and completions are sent.

While the bridge waits for PM_Request_Ack it sends no TLP, receives and acknowledges TLPs as usual, and does not
withdraw the request. Any work that arrives meanwhile is done after the link has entered L1 and left it again. The link
leaves L1 when the partner leaves electrical idle, or when the bridge has a TLP to send: in D0 an upstream posted write,
a read from a PCI master, an INTx change or an error message, in either state a completion or PME_TO_Ack owed for a TLP
received during the request. L1 Exit Latency 011b states the exit at 4 us to less than 8 us with Extended Synch clear.
With it set, Recovery sends 1,024 TS1 and an exit takes about 68 us. From L2/L3 Ready the bridge starts no exit and
waits for ``perst_n``. A partner that leaves electrical idle takes the link through Recovery, and the bridge then asks
for L2/L3 Ready again. A PM_Request_Ack received while no request runs takes the link to L1, since the partner then
holds its TLPs until the bridge is idle.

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
   * - write, an entry free and the last entry of an earlier write not yet committed
     - TRDY# once that entry is committed, at clock 7 at the latest, or retry at clock 7 if it is still open at clock 6
   * - write, no entry free or the core domain in reset
     - retry (STOP# without TRDY#)
   * - write reaching a 256-byte boundary, or a data phase whose byte enables would make the memory write TLP illegal
     - the entry ends and a new one starts
   * - a data phase, the first included, after which no entry of ``u_pwu`` is free
     - disconnect without data at the next data phase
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

The arbiter serves the four external masters and the bridge with rotating priority in the order 0, 1, 2, 3, bridge,
starting after the last owner. The last owner is the agent whose address phase came last, and every grant from the clock
after that address phase rotates from it. A grant that changes at a clock edge takes the bus as sampled at that edge,
where the agent losing GNT# samples it for the last time. GNT# moves from one agent to another at once only if FRAME# or
IRDY# is asserted there. Otherwise one clock passes with no GNT# asserted, so an agent that has seen its GNT# on the
idle bus and drives AD has released it before the next agent can see its own. While the bus is busy and another agent
requests, GNT# leaves its owner in the clock after the address phase, or 2 clocks after that agent asserts REQ# if this
is later. A master granted on an idle bus that does not start within 16 clocks is passed over: its GNT# is removed for
one clock, and the next requester after it in the rotation, the bridge included, is granted. A master passed over as
the only requester gets its GNT# again after that free clock.

On a bus parked on the bridge, GNT# is asserted 3 clocks after REQ#. GNT# is removed 2 clocks after its master
withdraws REQ#. With no request the bus is parked on the bridge, which drives AD to 0 and C/BE# to 0000 from the second
clock after the last GNT# is removed or ``pci_rst_n`` is released, and PAR one clock later. When the last GNT# is
removed during a transaction, AD and C/BE# are driven from the clock after the first clock with FRAME# and IRDY#
deasserted.

PAR is driven one clock after every AD value that the bridge drives. On bad received data (writes to the bridge, reads
by the bridge) PERR# is asserted in the second clock after the data phase when Parity Error Response is set, driven high
for one clock and released. An address or data parity error sets Detected Parity Error. An upstream write with a data
parity error is forwarded unchanged. SERR# on the secondary bus sets Received System Error and sends ERR_FATAL or
ERR_NONFATAL upstream when enabled.