.. =====================================================================
.. interface.rst: ports, messages and registers of Creuse-HA
.. =====================================================================

=========================
Creuse-HA interface
=========================

1. Overview
===========

Creuse-HA is the directory home agent of one tile of the coherent
accelerator mesh. It sees the mesh through four credit-based channels of
128-bit header flits, the memory controller through a valid/ready request
and completion pair, and software through a four-phase register port.
Line data never passes through the block. Every behaviour that can be
observed at these ports is defined here. Internal structure is described
in the Creuse-HA specification.

2. Ports
========

The ports of ``creuse_ha`` are listed in the table below. All mesh and
memory ports are synchronous to ``clk`` and are held in reset by ``rst_n``.
The register port is synchronous to ``reg_clk`` and is held in reset by
``reg_rst_n``.

=======================  ====  =====  ==========================================
Port                     Dir   Width  Description
=======================  ====  =====  ==========================================
``clk``                  in    1      core clock, 850 MHz
``rst_n``                in    1      core, mesh link and memory port reset, low
``reg_clk``              in    1      register port clock, 100 MHz, asynchronous
``reg_rst_n``            in    1      register port reset, low
``mesh_req_in_valid``    in    1      request flit valid
``mesh_req_in_flit``     in    128    request flit
``mesh_req_in_credit``   out   1      request buffer credit, one-cycle pulse
``mesh_rsp_in_valid``    in    1      response flit valid (CompAck, SnpResp)
``mesh_rsp_in_flit``     in    128    response flit
``mesh_rsp_in_credit``   out   1      response buffer credit, one-cycle pulse
``mesh_fwd_out_valid``   out   1      forward flit valid
``mesh_fwd_out_flit``    out   128    forward flit
``mesh_fwd_out_credit``  in    1      forward credit from the router
``mesh_rsp_out_valid``   out   1      response flit valid (Comp, Err)
``mesh_rsp_out_flit``    out   128    response flit
``mesh_rsp_out_credit``  in    1      response credit from the router
``mc_req_valid``         out   1      memory request valid
``mc_req_ready``         in    1      memory request accepted
``mc_req_data``          out   96     memory request
``mc_cpl_valid``         in    1      memory completion valid
``mc_cpl_ready``         out   1      memory completion accepted
``mc_cpl_data``          in    32     memory completion
``reg_req``              in    1      register request, four-phase
``reg_ack``              out   1      register acknowledge
``reg_write``            in    1      1 for a write
``reg_addr``             in    12     byte address, bits 1:0 ignored
``reg_wdata``            in    32     write data
``reg_rdata``            out   32     read data of the last access
``reg_err``              out   1      access error of the last access
``scan_en``              in    1      scan shift enable
``test_mode``            in    1      test mode
``scan_in``              in    29     scan chain inputs
``scan_out``             out   29     scan chain outputs
``bist_start``           in    1      start memory BIST (rising edge)
``bist_done``            out   1      memory BIST finished
``bist_fail``            out   1      memory BIST found a fault
=======================  ====  =====  ==========================================

3. Mesh flits
=============

3.1 Header layout
-----------------

All four channels use one header layout. Reserved bits are driven as zero
on the output channels and are ignored on the input channels.

=========  ===============  ==================================================
Bits       Field            Use
=========  ===============  ==================================================
3:0        ``opcode``       message type, per channel (3.2)
7:4        ``world``        world ID of the requester
12:8       ``source``       agent that sends the message
17:13      ``target``       agent that receives the message
29:18      ``txn_id``       requester's transaction ID
31:30      ``state``        granted state on Comp, dirty flag on SnpResp
71:32      ``address``      byte address 39:0, bits 5:0 ignored
83:72      ``home_tag``     home entry that the message belongs to
127:84     reserved
=========  ===============  ==================================================

On output flits ``source`` is the ``HOME_NODE`` field of the ``CONTROL``
register. After a write of that field, every flit that leaves from the
cycle after the write reaches the core carries the new value, and the
write reaches the core before ``reg_ack`` rises. ``home_tag`` holds the slice in bits 1:0 and the entry in bits
5:2. Its bits 11:6 are zero.

3.2 Opcodes
-----------

The opcodes of each channel are given below. A request with an opcode not
in this table is answered with Err and takes no tracker.

============  =======  ==================  =====================================
Channel       Value    Message             Meaning
============  =======  ==================  =====================================
request in    1        ReadShared          read a shared copy
request in    2        ReadUnique          read a unique copy
request in    3        CleanUnique         upgrade a shared copy to unique
request in    4        WriteBack           give up a unique copy, maybe dirty
request in    5        Evict               give up a clean copy
response in   1        CompAck             the grant was received
response in   2        SnpResp             forward done, ``state[0]`` = dirty
forward out   1        SnpInv              invalidate a shared copy
forward out   2        SnpToShared         owner keeps a shared copy
forward out   3        SnpToInvalid        owner gives up its copy
response out  1        Comp                grant, ``state`` = final state
response out  2        Err                 request denied or malformed
============  =======  ==================  =====================================

The state field of Comp is 0 for Invalid, 1 for Shared and 2 for Unique.
Comp and Err carry the requester's ``txn_id``, with ``target`` set to the
requester. Err also carries the request's ``world`` and address. Comp
carries neither, and its ``world`` and ``address`` fields are zero. A forward carries the address of the
snooped line and a ``home_tag`` that the SnpResp must return. Its
``world`` and ``txn_id`` fields are zero. A Comp
carries the ``home_tag`` that the CompAck must return. Comp for WriteBack
and Evict (state Invalid) takes no CompAck. Fields that a message does
not use are zero: ``state`` and ``home_tag`` on Err, ``state`` on forwards,
and address bits 5:0 on every output flit.

3.3 Credits
-----------

Each input channel has a buffer of eight flits. After ``rst_n`` rises and
the directory clear has finished, the block sends eight credit pulses on
each input channel, one per cycle, so the router starts from zero credits.
After that one credit pulse returns for every flit that leaves the buffer.
A flit sent without a credit is lost and the block's behaviour is then
undefined.

Each output channel has a credit counter that is zero after reset. The
block takes output credits from the fifth rising edge of ``clk`` after
``rst_n`` rises, and a credit returned earlier is lost. The block sends a flit only while its counter is above
zero, and the counter saturates at 15.

The response input channel is never held back by request-side state: its
credits return within four cycles of each flit, whatever the request
channel is doing. A response flit with an opcode other than CompAck or
SnpResp is dropped, and its credit is returned.

4. Memory port
==============

4.1 Request
-----------

A request is transferred in a cycle in which ``mc_req_valid`` and
``mc_req_ready`` are both high. ``mc_req_valid`` and ``mc_req_data`` hold
until that cycle. The fields are shown below.

=========  ===============  ==================================================
Bits       Field            Use
=========  ===============  ==================================================
1:0        ``opcode``       0 MemRead, 1 MemWrite
6:2        ``agent``        MemRead: data destination, MemWrite: data source
18:7       ``tag``          returned on the completion
52:19      ``line``         line address, byte address bits 39:6
56:53      ``world``        world ID of the requester
68:57      ``txn_id``       requester's transaction ID, for the data message
95:69      reserved, zero
=========  ===============  ==================================================

The tag holds the tracker in bits 4:0 and the slice in bits 6:5. Its other
bits are zero. At most one request per tracker is outstanding, so tags are
unique among outstanding requests.

4.2 Completion
--------------

A completion is transferred in a cycle in which ``mc_cpl_valid`` and
``mc_cpl_ready`` are both high. ``mc_cpl_data`` bits 11:0 return the tag
and bits 31:12 are ignored. ``mc_cpl_ready`` is high whenever ``rst_n`` is
high and the block is out of its reset sequence, so a completion is never
held back by request traffic. Completions may return in any order.

The memory controller must serve a MemRead after every MemWrite to the
same line that it accepted earlier. The block issues a MemRead of a line
only after the completion of every MemWrite of that line.

5. Register port
================

5.1 Handshake
-------------

An access is a four-phase handshake in the ``reg_clk`` domain. The host
drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises
``reg_req``. It keeps them stable until ``reg_ack`` rises. The block does
the access and raises ``reg_ack`` with ``reg_rdata`` and ``reg_err`` stable.
The host then lowers ``reg_req``, and the block lowers ``reg_ack``. The next
access may start once ``reg_ack`` is low. An access takes about ten
``reg_clk`` cycles.

``reg_rdata`` and ``reg_err`` take an access's result in the ``reg_clk``
cycle before ``reg_ack`` rises and hold it until the next access's result
is taken. They change at no other time, except that the register-port
reset clears them. ``reg_rdata`` is zero for a write and for an access
with an error.
``reg_err`` is set for an address that is not in the map, for a write to a
read-only register, and for a write to a locked register. A write with an
error changes nothing.

5.2 Register map
----------------

The registers are listed below. Addresses are byte addresses. Bits not
named read as zero and ignore writes.

=========  ==================  ====  ===========================================
Address    Register            Type  Fields
=========  ==================  ====  ===========================================
0x000      ``ID``              RO    0x4348_4101
0x004      ``CONTROL``         RW    4:0 ``HOME_NODE``, reset 0
0x008      ``STATUS``          RO    0 ``READY``, 1 ``BIST_BUSY``,
                                     2 ``BIST_DONE``, 3 ``BIST_FAIL``,
                                     4 ``LOCKED``
0x00C      ``BIST_FAIL_MAP``   RO    15:0 way ``4*slice+way``, 17:16 spill SRAM
0x010      ``BIST_CONTROL``    RW    0 ``START``, self-clearing
0x014      ``LOCK``            RW    0 ``LOCK``, set only, cleared by ``rst_n``
0x018      ``DENIED_COUNT``    RO    31:0 denied requests, saturating
0x01C      ``PARITY_COUNT``    RO    31:0 directory parity errors, saturating
0x100+16i  ``REGION_BASE``     RW    27:0 base, byte address bits 39:12
0x104+16i  ``REGION_LIMIT``    RW    27:0 limit, byte address bits 39:12,
                                     inclusive
0x108+16i  ``REGION_MASK``     RW    15:0 read worlds, 31:16 write worlds
0x10C+16i  ``REGION_ENABLE``   RW    0 ``ENABLE``
=========  ==================  ====  ===========================================

The region index ``i`` runs from 0 to 7. Region registers and ``LOCK``
reset to zero with ``rst_n``, so after reset every request is denied until
software enables a region. Once ``LOCK`` is set, writes to the region
registers and to ``LOCK`` return ``reg_err``. ``READY`` is set when the
directory clear after ``rst_n`` has finished, and is cleared when memory
BIST starts.

6. Request handling
===================

6.1 Permission check
--------------------

A request is allowed when at least one enabled region contains its
address (``BASE <= address[39:12] <= LIMIT``) and that region's mask has
the bit of the request's world set. ReadShared and Evict need the read
mask. ReadUnique, CleanUnique and WriteBack need the write mask. A denied
request is answered with Err, takes no tracker, touches no directory entry
and adds one to ``DENIED_COUNT``. A request with a malformed opcode is
answered with Err and is not counted. A request is checked against the table as
it stands when the request passes the check. The order between a register
write to the table and a request in flight is free.

6.2 Address use
---------------

The chip selects one of its 16 blocks with byte address bits 9:6, so these
bits are constant for the requests of one block. The home slice is the XOR
fold of address bits 39:10 into two bits (bits 11:10 XOR bits 13:12 and so
on up to bits 39:38). The set is address bits 17:10 and the tag is address
bits 39:18 with bits 9:6, 26 bits in all. Consecutive lines of one block
therefore rotate over the four slices and all 256 sets of each slice.

6.3 Outcome of each request
---------------------------

The directory holds each line as Invalid, Shared (a sharer vector of 32
agents) or Unique (one owner). The outcome of each request from agent R is
given below. A forward to several agents sends one flit per agent. Memory
operations of one transaction are issued one at a time, MemWrite first.

=============  ==================  =======================================  ========
Request        Directory state     Messages                                  Final
=============  ==================  =======================================  ========
ReadShared     Invalid or Shared   MemRead(R)                                S, +R
ReadShared     Unique, owner O!=R  SnpToShared(O), MemWrite(O) if dirty,     S, {O,R}
                                   MemRead(R)
ReadShared     Unique, owner R     MemRead(R)                                S, {R}
ReadUnique     Invalid             MemRead(R)                                U, R
ReadUnique     Shared              SnpInv to each sharer but R, MemRead(R)   U, R
ReadUnique     Unique, owner O!=R  SnpToInvalid(O), MemWrite(O) if dirty,    U, R
                                   MemRead(R)
ReadUnique     Unique, owner R     MemRead(R)                                U, R
CleanUnique    Shared, R a sharer  SnpInv to each sharer but R               U, R
CleanUnique    any other           as ReadUnique                             U, R
WriteBack      Unique, owner R     MemWrite(R)                               I
WriteBack      Shared, R a sharer  none                                      S, -R
WriteBack      any other           none                                      unchanged
Evict          Unique, owner R     none                                      I
Evict          Shared, R a sharer  none                                      S, -R
Evict          any other           none                                      unchanged
=============  ==================  =======================================  ========

A Shared line whose last sharer leaves becomes Invalid. For a Shared
line the MemRead may leave before, with or after the SnpInv flits, since
memory holds the line's data. For a Unique line the MemRead follows the
owner's SnpResp and, if the owner was dirty, the completion of its
MemWrite. The grant (Comp)
is sent once every SnpResp and the last memory completion have returned.
Comp carries state Shared for ReadShared, Unique for ReadUnique and
CleanUnique, and Invalid for WriteBack and Evict. The line stays blocked
for other requests until the CompAck of a ReadShared, ReadUnique or
CleanUnique returns, and until the Comp of a WriteBack or Evict is ready
to send (6.5).

6.4 Victims
-----------

A request that misses in a set whose four ways are all valid replaces a
victim way. The victim is the next way after the last one replaced in that
slice whose line is not tracked. After a core reset the last way replaced
counts as way 0. Before the new line takes the way, the
victim line's sharers get SnpInv, or its owner gets SnpToInvalid, and a
dirty owner's data is written back with MemWrite(owner). The request's own
MemRead follows. If every way of the set is tracked, the request waits as
for a tracked line.

6.5 Requests that meet
----------------------

Where requests meet on one line or one resource the outcome is as follows.

* Two requests for one line from different agents are served one at a
  time. Two reads (ReadShared, ReadUnique, CleanUnique), or two releases
  (WriteBack, Evict), are served in the order in which they passed the
  permission check. A read and a release of one line are served in either
  order. The second one starts after the first one's CompAck, or once the
  first one's Comp is ready to send if that needs no CompAck. That Comp
  can wait for a response credit, so the Comp of a WriteBack or Evict can
  leave the block after the first messages of the next transaction of its
  line.
* Requests for different lines are served in any order. Requests of one
  agent for different lines may complete in any order.
* An agent has at most one request outstanding per line. A WriteBack or
  Evict that meets a forward for the same line is legal: the agent answers
  the forward from the line as it holds it, and the WriteBack then finds it
  no longer owner (6.3).
* A WriteBack or Evict can complete ahead of earlier reads of other lines
  when the request pool is full, since it may use the pool's escape entry.
* The Err of a denied or malformed request may leave before or after the
  answers to other requests, those of its own line included.
* Memory completions and forward responses may return in any order.
* An agent must take a Comp and its data, and return CompAck, without
  waiting for any other request, its own included. A request for a line
  that another request is evicting as a victim waits until that
  request's grant is ready, and a request for the line that it brings in
  waits until its CompAck, so an agent that held back the read data or
  the CompAck would deadlock the line.

7. Resets
=========

7.1 Core reset
--------------

``rst_n`` resets the core, the mesh link and the memory port. Because the
reset is released and asserted through synchronizers and every output
comes from a flop, ``mesh_*_credit``, ``mesh_*_out_valid``,
``mc_req_valid`` and ``mc_cpl_ready`` are low from the fourth rising edge of
``clk`` after ``rst_n`` falls and stay low while it is low. No transfer is accepted in
that time. The router and the
memory controller must reset their side of the link with it. The trackers,
the spill queues, the permission table and the other core registers are
cleared, and transactions in flight are dropped. After ``rst_n`` rises the
block clears its directory in 260 cycles and then returns its input
credits.

Before the first credit returns after a core reset, every agent must have
dropped its copies and transactions of lines homed in this block, and the
mesh must have removed messages to or from it that were sent before the
reset. A core reset is only correct as part of a reset of this whole
coherence domain. It leaves the register handshake alone: an access
already acknowledged is not repeated, and ``reg_ack`` does not fall while
``reg_req`` is high. An access that has not reached the register file
when the reset takes hold is done after the core leaves reset. A write
that has reached it is cleared with the other registers, although its
``reg_ack`` may rise after ``rst_n`` falls, at most four ``reg_clk``
periods less two ``clk`` periods later (37.6 ns).

7.2 Register-port reset
-----------------------

``reg_rst_n`` resets the register handshake on both sides. ``reg_ack``,
``reg_rdata`` and ``reg_err`` are low from the second rising edge of
``reg_clk`` after ``reg_rst_n`` falls and stay low while it is low. A
request can still move the port on at the first edge, but no write
reaches the core. An access in flight is
dropped. A write whose core-side update has already happened stays done,
and one that has not happened is not done, so a write is either whole or
absent. The core and its traffic are not affected.

8. Test
=======

The test pins take the values below in each mode. In shift ``scan_en``
is low for each capture edge.

=========  ===========  =============  ============================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ============================
func       0            0              ``clk`` 1.1765 ns, ``reg_clk`` 10 ns
shift      1            1              ``clk`` 10 ns, ``reg_clk`` 10 ns
bist       0            1              ``clk`` 1.1765 ns, ``reg_clk`` 10 ns
=========  ===========  =============  ============================

Memory BIST starts on a rising edge of ``bist_start`` or a write of
``START``, and only while ``test_mode`` is high and ``scan_en`` is low.
The block takes a rise of ``bist_start`` from the fourth rising edge of
``clk`` after ``rst_n`` rises: ``bist_start`` must be low at the third,
and a rise seen earlier starts nothing. BIST runs March C- on all 18
SRAMs at speed, clears ``READY``, and takes about 2,600 cycles.
``bist_done`` then rises and stays high, with ``bist_fail``, until the
next start or core reset. The directory and the spill store are
overwritten, so a core reset must follow before functional traffic.
BIST is started only with no request in flight. A request in the block
when BIST starts has an undefined outcome and is dropped by the core
reset that follows. Until
that reset no request that a region permits is served. Such a request
waits without any forward, memory request or response, and the core reset
drops it. Whether a denied request sent in that time is answered is left
open.

The chains are listed below. Scan chains hold their flops in order of
placement, so their order is given by the layout.

=============  ==========================================
Chains         Registers
=============  ==========================================
0 to 19        slice ``s`` holds chains ``5s`` to ``5s+4``
20 to 27       the top's ``clk`` registers
28             the top's ``reg_clk`` registers
=============  ==========================================
