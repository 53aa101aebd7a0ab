Khunjerab-FMS interface
=======================

Khunjerab-FMS takes one descriptor per ``clk`` cycle from the parser and returns mirror requests and configuration responses to the replication engine. This document gives what is seen at the ports and what software sees through configuration packets. It is complete enough to verify the block from its ports. Internal structure is in the specification (the document "Khunjerab-FMS specification").

Ports
-----

The top module is ``fms``. All functional ports are sampled or driven on the rising edge of their clock.

=================  =========  =====  ========  ====  ==========================================
Port               Direction  Width  Clock     Edge  Function
=================  =========  =====  ========  ====  ==========================================
``clk``            in         1                N     core clock, 1.0 GHz
``rst_n``          in         1                N     core reset, active low, asynchronous assert
``tb_clk``         in         1                N     time-base clock, 312.5 MHz
``tb_rst_n``       in         1                N     time-base reset, active low, asynchronous assert
``desc_valid``     in         1      clk       W     a descriptor or configuration packet is present
``desc_key``       in         320    clk       W     flow key, or the operation of a configuration packet
``desc_meta``      in         64     clk       W     metadata
``mir_valid``      out        1      clk       E     a mirror request or configuration response is present
``mir_type``       out        1      clk       E     0 mirror request, 1 configuration response
``mir_data``       out        96     clk       E     request or response word
``tb_time``        in         48     tb_clk    N     Gray-coded time from the chip's timing unit
``scan_en``        in         1                S     scan shift enable
``test_mode``      in         1                S     test mode, bypasses the reset synchronizers
``scan_in``        in         12               S     scan chain inputs
``scan_out``       out        12               S     scan chain outputs
=================  =========  =====  ========  ====  ==========================================

``desc_valid`` has no backpressure. Every cycle with ``desc_valid`` high carries one transfer, which the block always accepts unless the core is in reset. In functional mode ``scan_en`` and ``test_mode`` are low. ``scan_in`` and ``scan_out`` are unused in functional mode, and ``scan_out`` is driven low by the RTL (the chains are stitched in layout).

``mir_type`` and ``mir_data`` are zero in every cycle in which ``mir_valid`` is low.

Latency
-------

A transfer presented in cycle *n* (sampled at the rising edge that ends cycle *n*) gives its output, if any, in cycle *n* + 9, that is, ``mir_valid`` rises at the eighth rising edge after the one that sampled it. The latency is the same for every transfer, so outputs leave in the order of their transfers and at most one output leaves per cycle.

Descriptor
----------

A data descriptor has ``desc_meta[63]`` low.

===================  ====  ==================================================
Field                Bits  Meaning
===================  ====  ==================================================
``desc_key``         320   flow key, hashed whole
``desc_meta[3:0]``   4     sampling class given to the flow if it is inserted
``desc_meta[62:4]``  59    opaque metadata, copied to the mirror request
``desc_meta[63]``    1     0 for a data descriptor
===================  ====  ==================================================

Mirror request
--------------

A tracked data descriptor whose class rule selects it gives a mirror request (``mir_type`` 0). A descriptor that is not mirrored gives no output.

==================  =====  ======================================================
``mir_data`` bits   Width  Field
==================  =====  ======================================================
[63:0]              64     ``desc_meta`` of the descriptor (bit 63 is 0)
[79:64]             16     packet count of the flow after this packet
[80]                1      wrapped bit of the flow after this packet
[84:81]             4      sampling class of the flow (from its table entry)
[91:85]             7      bucket index of the entry in its table
[92]                1      table of the entry (0 or 1)
[95:93]             3      way of the entry in its bucket
==================  =====  ======================================================

Configuration packet
--------------------

A configuration packet has ``desc_meta[63]`` high. ``desc_meta[62:0]`` is ignored. The operation is carried in the key field.

=====================  =====  ======================================================
Field                  Bits   Meaning
=====================  =====  ======================================================
``desc_key[7:0]``      8      opcode
``desc_key[15:8]``     8      tag, returned in the response
``desc_key[23:16]``    8      index (class, secret word or counter)
``desc_key[24]``       1      clear after read (counter read only)
``desc_key[127:64]``   64     write data
=====================  =====  ======================================================

Other key bits are ignored. Every configuration packet gives exactly one response (``mir_type`` 1) in its own output slot.

======  =================  =======================================  ==============================================
Opcode  Name               Index                                    Action and response data
======  =================  =======================================  ==============================================
0x00    ``NOP``            ignored                                  none, data 0
0x01    ``CLASS_WRITE``    class, 0 to 15                           class entry := write data bits [25:0], data 0
0x02    ``CLASS_READ``     class, 0 to 15                           data = class entry
0x03    ``SECRET_WRITE``   word, 0 to 5                             shadow secret word := write data, data 0
0x04    ``SECRET_READ``    0 to 5 shadow word, 8 to 13 active word  data = the word
0x05    ``SECRET_COMMIT``  ignored                                  active secret := shadow secret, data 0
0x06    ``AGING_WRITE``    ignored                                  age limit and time shift := write data, data 0
0x07    ``AGING_READ``     ignored                                  data = aging register
0x08    ``COUNTER_READ``   counter, 0 to 7                          data = counter, cleared if key bit 24 is set
0x09    ``FLUSH``          ignored                                  starts the flush sweep, data 0
======  =================  =======================================  ==============================================

An index outside the range of its opcode gives status 2 and changes nothing. An opcode above 0x09 gives status 1 and changes nothing. Both return data 0.

Response
--------

==================  =====  ======================================================
``mir_data`` bits   Width  Field
==================  =====  ======================================================
[7:0]               8      opcode of the packet
[15:8]              8      tag of the packet
[17:16]             2      status: 0 done, 1 unknown opcode, 2 index out of range
[31:18]             14     zero
[95:32]             64     read data, zero for other operations
==================  =====  ======================================================

Registers
---------

Class entry (16 entries, reset value 0):

=======  ======  =====================================================================
Bits     Name    Meaning
=======  ======  =====================================================================
[15:0]   limit   N of the first-N rule
[19:16]  shift   the every-Nth rule uses N = 2 to the power shift (N from 1 to 32,768)
[23:20]  (zero)  zero
[25:24]  mode    0 never mirror, 1 first-N, 2 every-Nth, 3 by release (below)
=======  ======  =====================================================================

Mode 3 depends on the release. Releases 1.0, 1.1 and 1.2 of the 1.0 GHz product and release 2.0 of the 1.2 GHz grade never mirror a packet of a mode 3 class. Release 1.3 of the 1.0 GHz product and release 2.1 of the grade mirror a packet of a mode 3 class when the first-N rule or the every-Nth rule of the entry selects it, once however many parts select it, so a mode 3 class with ``limit`` and ``shift`` at 0 mirrors every tracked packet. In those releases mode 0 is the only mode that never mirrors, and a class is turned off by writing mode 0. ``CLASS_READ`` returns mode 3 as written in every release.

``CLASS_READ`` returns bits [23:20] and [63:26] as zero.

Aging register (one, written and read as one word):

========  ==========  ===========  ==========================================================
Bits      Name        Reset value  Meaning
========  ==========  ===========  ==========================================================
[14:0]    age_limit   32,767       an entry is aged when its age exceeds this; a write of 0 stores 1
[21:16]   time_shift  12           the time unit is 2 to the power time_shift time-base ticks; a write above 32 stores 32
========  ==========  ===========  ==========================================================

Other bits read as zero.

Hash secret: 353 bits, written through the shadow register in six 64-bit words (word *k* is secret bits [64 *k* + 63 : 64 *k*], and word 5 keeps only write data bits [32:0]). ``SECRET_READ`` of word 5 returns bits [63:33] as zero. Both the shadow and the active secret reset to the default secret given in the specification.

Counters, 40 bits each, reset to 0, wrapping at 2 to the power 40:

=====  ================  ===========================================================================
Index  Name              Counts
=====  ================  ===========================================================================
0      ``DESCRIPTORS``   data descriptors accepted
1      ``HITS``          descriptors that matched a live entry of their flow
2      ``INSERTS``       entries written for a new flow, including reuse of an aged entry
3      ``INSERT_FAILS``  descriptors of a new flow with no free way in either bucket
4      ``UNTRACKED``     insert failures, descriptors in a sweep and descriptors before the first time
5      ``MIRRORS``       mirror requests sent
6      ``CONFIG``        configuration packets executed, including those with a bad status
7      ``RECLAIMS``      aged entries invalidated by descriptors and by the scrubber
=====  ================  ===========================================================================

Every data descriptor adds one to exactly one of ``HITS``, ``INSERTS`` and ``UNTRACKED``, so ``DESCRIPTORS`` = ``HITS`` + ``INSERTS`` + ``UNTRACKED`` whenever no operation is in flight and none of the four has been read with clear since the core reset.

Flow table behaviour
--------------------

The result of every descriptor is the one it would have if descriptors, scrub operations and configuration packets were executed one at a time in the order of their slots. The specification gives that order and the rules. The cases below are where requests meet on one address or resource.

=========================================================  ================================================================================
Case                                                       Outcome
=========================================================  ================================================================================
Back-to-back packets of one flow                           Each sees the entry written by the one ahead. Counts rise by one per packet with no gap or repeat.
Two new flows in one bucket in consecutive cycles          The first takes the lowest free way, the second the next free way (or the other table, by the placement rule).
A new flow and a flow whose aged entry sits in its bucket  The aged entry is invalidated by the first descriptor that probes the bucket and does not own it. The owner's next packet inserts afresh.
Configuration write and a descriptor in flight             Descriptors ahead of the packet use the old value, those behind it the new one, for every register.
``SECRET_COMMIT`` and ``SECRET_WRITE``                     A write followed by a commit in the next slot is committed.
``FLUSH`` and traffic                                      Descriptors ahead of the packet complete normally. The 130 slots behind it are untracked. The first tracked descriptor finds every entry invalid.
Read and write of one macro row in one cycle               The read returns the old word, and forwarding supplies the new one. No macro port has two writers in any cycle.
Counter read and events in the same cycle                  The read value counts every slot ahead of the packet and none behind it. With clear, no event is lost.
Two configuration packets back to back                     Each acts in its own slot, in order.
=========================================================  ================================================================================

Resets
------

The core reset ``rst_n`` and the time-base reset ``tb_rst_n`` are independent and may change at any time. Each passes a reset synchronizer and two retiming flip-flops in its own clock domain, so the logic sees both edges of the reset on its clock. The core enters reset at the third rising edge of ``clk`` after ``rst_n`` falls, and transfers sampled at the two edges before it are lost with the rest in flight. The core leaves reset at the fourth rising edge of ``clk`` after ``rst_n`` rises. The cycle that starts at that edge is the first cycle after the core reset. In test mode the synchronizers are bypassed and the port acts at the next edge.

While the core is in reset, transfers on ``desc_valid`` are ignored and ``mir_valid`` is low. A core reset clears every transfer in flight (none of them gives an output), the counters, the class table, the aging register and both secrets to their reset values, and starts a flush sweep. The 125 descriptors presented in the first 125 cycles after the core reset are accepted and counted as ``UNTRACKED``. A configuration packet in those cycles executes normally. The time base is not affected by a core reset.

The time base captures ``tb_time`` up to the second rising edge of ``tb_clk`` after ``tb_rst_n`` falls, so ``tb_time`` must stay a valid count until then. It is ignored from the third edge until the time base leaves reset at the fourth rising edge after ``tb_rst_n`` rises, and captured again from the fifth. The core holds its time from the third ``clk`` edge after ``tb_rst_n`` falls, plus the crossing, at the last value that reached it. Aging pauses: the held time does not advance, so no age grows, while entries already aged stay aged. Descriptors keep being tracked and their last-seen time is the held time. Aging resumes within 6 ``clk`` cycles after the ``tb_clk`` edge that follows the first capture of a new time, and the core time then moves by the step from the last ``tb_time`` captured before the reset to the new one, as described below. A new time below that one is a step back and moves nothing. A time-base reset has no effect on the core otherwise.

After power-up both reset pins must be low together, with both clocks running, for at least 10 ns before ``tb_rst_n`` first rises. The core then clears its time-known flip-flop before the time base makes its first capture, which loads ``tb_time`` into a capture register that starts unknown. Without this order the corrected time can stay unknown in a four-state simulation, and in silicon it starts from an arbitrary value, which the core takes as its first time like any other.

If the time-valid flag, as the core sees it, is low at the end of a core reset, the core has no time. Its time is set to 0, and every data descriptor is accepted, counted as ``UNTRACKED`` and never mirrored, until a time reaches the core within 6 ``clk`` cycles after the ``tb_clk`` edge that follows the first capture of one. Descriptors from then on are tracked. The sweep of the core reset has cleared the table, so the step from 0 to the first time ages no entry, and a flow that sends across that point is inserted once. If the flag is high at the end of the core reset, the core keeps its time and tracks descriptors from the 126th cycle after the reset, as above.

Time base
---------

``tb_time`` is a 48-bit Gray code that steps by at most one code per ``tb_clk`` cycle, forward or back. The core keeps a corrected 48-bit time, which follows every forward step of the time base and ignores its steps back, as defined below. The core's time is bits [time_shift + 15 : time_shift] of the corrected time (zeros above bit 47). A value captured by ``tb_clk`` reaches the core time within 5 ``clk`` cycles of its arrival at the synchronizer while the time-valid flag is high. After a time-base reset the core takes the capture register as it stands when the flag, set at the ``tb_clk`` edge after the first capture, reaches it. The crossing itself takes up to one ``clk`` period in releases 1.3 and 2.1 and up to one ``tb_clk`` period (3.2 ns) in releases 1.0 to 2.0, as the constraints bound it, and it adds to this figure and to the other figures from a ``tb_clk`` capture in this document.

A step of the time base is the change between two values of ``tb_time`` captured in turn, also across a time-base reset. Its forward distance is the new binary value minus the old one, modulo 2 to the power 48. A step back counts as no step: the corrected time does not move, no age grows or jumps, and the steps after it are counted from the new value, so aging goes on at once at its normal rate. Two kinds of step are steps back:

* outside a time-base reset, a step of one code back (a forward distance of 2 to the power 48 minus 1), which changes one bit of ``tb_time`` and can occur at any time;
* the first value captured after a time-base reset, when it lies below the last value captured before the reset (as unsigned 48-bit numbers), or when its forward distance is 2 to the power 47 or more.

Every other step moves the corrected time by its forward distance, across the 48-bit wrap too, except a step back of several codes outside a time-base reset (a forward distance from 2 to the power 47 to 2 to the power 48 minus 2). That is a load of ``tb_time``, which belongs inside a time-base reset. The corrected time then takes the value of ``tb_time`` itself, and the core counts the change as release 1.0 did, which can age every entry. A restart across the wrap (from 2 to the power 48 minus 2 to 1, say) is below the last value and so a step back.

While the core has no time (see Resets), the first time captured after a time-base reset is taken as it is and is no step, provided that the core reset that cleared the time ended its first cycle at least three ``tb_clk`` cycles before that capture. A core reset closer to the capture than that can make it a step from the last value captured, and the core takes the corrected time that results as its first time.

After a step back the corrected time runs ahead of ``tb_time`` by a fixed offset until a load of several codes outside a reset, or a first time after a reset that the core takes as it is, brings the two together again. Meanwhile the core's units start where the corrected time crosses a multiple of 2 to the power ``time_shift``, and a change of ``time_shift`` moves the core time by the difference of the two slices of the corrected time.

An entry's age is the core time that has passed since its last packet, counted in steps of one ``clk`` cycle. A step is the difference between consecutive core times modulo 2 to the power 16, so a forward jump of the time counts as its distance forward modulo 2 to the power 16. Ages are exact at any length, also for a flow whose buckets no descriptor or scrub reads for a long time at line rate. An ``AGING_WRITE`` that changes ``time_shift`` changes the core time for the descriptor directly behind the packet, and the change counts as such a step. A step back of the time base in the same slot does not change this, since the corrected time does not move. While the time-valid flag is low, the core time holds across such a change, and the new ``time_shift`` takes effect with the first time that reaches the core after it.

A step of one code back outside a time-base reset leaves the corrected time unchanged, so the core never sees it. A load of ``tb_time`` by more than one code, forward or back, must be made while the time base is in reset. Outside a reset the core can see a mix of old and new bits of the corrected time for a cycle, each such value is a step, and entries can age early, as in release 1.0. Release 1.0 took the slice of ``tb_time`` itself, so a step back that moved the slice back by one unit counted as 65,535 units forward and aged every entry.
