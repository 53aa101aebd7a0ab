Khunjerab-FMS specification
===========================

Khunjerab-FMS is the flow-aware mirror sampler of one ingress pipeline of a 12.8 Tb/s data-center switch. It takes one 384-bit descriptor per cycle of a 1.0 GHz clock, hashes its 320-bit flow key, looks the flow up in two tables held in SRAM, updates the flow's packet count and last-seen time, and decides from the flow's sampling class whether to send a 96-bit mirror request to the replication engine. Configuration packets travel in the same descriptor stream, and their responses leave in the same output stream. The chip carries sixteen instances, one per 800 Gb/s pipeline.

The block is built in ASAP7 as one flat level with fourteen 128x64 two-port SRAM macros. The ports, packet formats and registers are given in the document "Khunjerab-FMS interface".

Parameters
----------

=================  ======  =============================================================
Name               Value   Meaning
=================  ======  =============================================================
``WAYS``           7       ways per table, one macro per way (4 to 7 allowed)
``SCAN_CHAINS``    12      scan chains, one clock domain each
=================  ======  =============================================================

With ``WAYS`` = 7 the tables hold 2 x 7 x 128 = 1,792 flows in fourteen macros. The plan started from six ways and an estimate of about 50,000 cells. The trial syntheses (recorded with the runs) gave 28,300 to 29,600 cells for four to seven ways, because the hash parities map onto full-adder cells, so ``WAYS`` is set to 7, the value whose count comes nearest the estimate. The planned size is corrected to about 33,500 cells at seven ways, and the limits bound the count at 67,000, twice that. The outline is fixed at its size from the RTL freeze, die 195.48 x 97.74 um (19,106.2 um2), and the limits hold the die area to it.

Pipeline
--------

A transfer presented in cycle 0 is loaded into the input registers at edge 1 and leaves the output registers at edge 9, so its output is at the ports in cycle 9. The requirement is at most 10 cycles, and one cycle is held in reserve. Every transfer keeps a fixed slot, so the decision rejoins its metadata without a queue, and a configuration response takes the output slot of its own packet.

==========  ====  =============================================================================================================================
Stage       Edge  Work
==========  ====  =============================================================================================================================
S0 ingress  1     input registers, transfer type decode
S1 hash     2     key cut into ten 32-bit slices, 34 partial parities per slice, secret commit
S2 hash     3     partials reduced to the two bucket indices and the fingerprint
S3 read     4     registered indices drive the read ports of all macros, scrub issue
S4 match    5     read data merged with forwarded entries, match, age and free flags per way, count plus one, compares with the operation ahead, row ages
S5 update   6     hit, reuse or insert decided with the operation directly ahead forwarded, new entry and clear mask built
S6 write    7     entry and clears written to the macros, sweep writes, class table read
S7 decide   8     first-N or every-Nth rule, counters, mirror request or response built
S8 output   9     output registers at the east edge
==========  ====  =============================================================================================================================

Each slot holds one operation: a data descriptor, a configuration packet, a scrub operation or nothing. A scrub operation is put into an empty slot in its S3 cycle.

Flow entry
----------

Each table has ``WAYS`` macros, one per way, and one bucket per row (128 buckets). An entry is one 64-bit word.

=======  ===========  ===========================================
Bits     Field        Meaning
=======  ===========  ===========================================
[0]      valid        the entry holds a flow
[1]      wrapped      the packet count has wrapped at least once
[21:2]   fingerprint  fingerprint of the flow's key
[37:22]  count        packet count, wrapping at 2 to the power 16
[53:38]  last_seen    core time of the flow's last packet
[57:54]  class        sampling class
[63:58]  (reserved)   written as zero
=======  ===========  ===========================================

The macro contents are undefined after power-up and after a reset, so every core reset starts a flush sweep.

Hash
----

The hash is a Toeplitz hash of the key ``K`` (320 bits) with the secret ``S`` (353 bits). Output bit *j*, for *j* from 0 to 33, is the parity of ``K[i] & S[i + j]`` over *i* from 0 to 319.

========  =============================
Bits      Use
========  =============================
[6:0]     bucket index in table 0
[13:7]    bucket index in table 1
[33:14]   20-bit fingerprint
========  =============================

S1 cuts the key into ten slices of 32 bits (slice *s* holds key bits 32 *s* to 32 *s* + 31) and registers 34 partial parities per slice. S2 takes the parity of the ten partials of each output bit.

The hash reads the active secret. Software writes a new secret into the shadow register word by word and copies it into the active register with one ``SECRET_COMMIT``, so no descriptor is hashed with a mixed secret. Both registers reset to the default secret, which is non-zero so that flows are spread before software writes its own:

======  ======================
Word    Value
======  ======================
0       0x6D5A56DA255B0EC2
1       0x4167253D43A38FB0
2       0xD0CA2BCBAE7B30B4
3       0x77CB2DA38030F20C
4       0x6A42B73BBEAC01FA
5       0x00000001B4C3D2E1 (bits [32:0] used)
======  ======================

Lookup, update and insert
-------------------------

The result of every operation is the one it would have if operations were executed one at a time in slot order. The pipeline gives that result by forwarding, described below. Each data descriptor is executed as follows, with ``now`` the core time in its S4 cycle and ``class_in`` its ``desc_meta[3:0]``.

1. An entry is aged when its age, the core time that has passed since its ``last_seen`` as defined under "Aging", exceeds ``age_limit``. A way is free when its entry is not valid or is aged.
2. The descriptor probes bucket ``b0`` of table 0 and bucket ``b1`` of table 1. A way matches when its entry is valid and its fingerprint equals the descriptor's, aged or not. Ways are searched in the order table 0 way 0 to ``WAYS`` - 1, then table 1 way 0 to ``WAYS`` - 1, and the first match is taken.
3. On a match with a live entry (a hit), the count is incremented modulo 2 to the power 16, the wrapped bit is set if the count was 0xFFFF, ``last_seen`` becomes ``now`` and the class is kept. ``HITS`` counts it.
4. On a match with an aged entry, the way is reused in place as for an insert. A flow therefore never holds two entries.
5. With no match, ``n0`` and ``n1`` are the numbers of free ways in the two buckets. If both are zero the insert fails, nothing is written, and ``INSERT_FAILS`` and ``UNTRACKED`` count it. Otherwise the entry goes to table 0 if ``n0`` is at least ``n1`` and to table 1 if not, in the lowest free way of that bucket.
6. An inserted or reused entry is valid with wrapped clear, the descriptor's fingerprint, count 1, ``last_seen`` = ``now`` and class ``class_in``. ``INSERTS`` counts it.
7. After its write, every other way of the two buckets that is valid and aged is invalidated (its valid bit cleared), and ``RECLAIMS`` counts each. These clears use the write ports of the macros that the descriptor does not write.

When inserts start to fail, software writes a new secret, commits it and flushes the tables. Two-choice placement with no relocation keeps the lookup time constant. The hashing approach follows "Adaptive Development of Hash Functions in FPGA-Based Network Routers", Section II, without the cuckoo relocation chain.

Forwarding
----------

Table writes land three edges after the read of the same operation (read at edge 4, write at edge 7 for a transfer presented in cycle 0). A read can therefore miss the writes and clears of the three operations ahead of it, and the macro returns the old word when a row is read and written at one edge.

========================  ===============  ===============================================
Operation ahead           Where it is      Forwarded into
========================  ===============  ===============================================
third ahead               S6 register      S4 merge, by table, bucket and way
second ahead              S5 register      S4 merge, by table, bucket and way
directly ahead            S5 register      S5, in the same cycle
========================  ===============  ===============================================

The S5 loop is the hardest path of the block. S4 does the long work ahead of it: it merges the forwarded entries, computes the age, match and free flags of every way, forms count plus one for every way, and compares the descriptor's buckets and fingerprint with those of the operation directly ahead. S5 adjusts the flags for the one write and the clear mask of the operation directly ahead, counts the free ways of each bucket, selects the way and builds the new entry. The free counts stay in S5 because the operation ahead can clear a way that is not free in the view of the one behind it (after a step of the time, for example), so counts formed in S4 could not be corrected exactly. When the operation ahead is a packet of the same flow, the new count is the forwarded count plus one, computed from the S5 register in parallel with the selection.

An entry written by the operation directly ahead is checked for age like any other, so a jump of the time input is handled exactly.

Sampling
--------

S6 reads the class table at the flow's class and S7 applies the rule to the entry as written (count, wrapped bit).

==============  ==========================================================================
Mode            A packet is mirrored when
==============  ==========================================================================
0, 3            never
1 first-N       the wrapped bit is clear and the count is at most ``limit``
2 every-Nth     the low ``shift`` bits of the count are zero
==============  ==========================================================================

The count wraps at 16 bits and the wrapped bit is sticky, so a first-N flow is never mirrored again after its count wraps. The every-Nth rule takes N as a power of two, which stays exact across the wrap and costs one gate level in S7. A first-8 flow of 65,545 packets is mirrored 8 times, and an every-64 flow of 65,545 packets 1,024 times.

A descriptor that is not tracked (its insert failed, it falls in a sweep, or the core has no time yet) is never mirrored and is counted in ``UNTRACKED``.

Aging
-----

The core time advances once per ``clk`` cycle by a step, the difference between the new and the previous core time modulo 2 to the power 16, so a step is never negative. The age of an entry is the sum of the steps since the S4 cycle of the operation that wrote it. The age limit is at most 32,767 units.

An entry keeps only the low 16 bits of its time, and a row that no operation reads can go unvisited for any length of time at line rate. Each row of each table therefore has a two-bit row age, held in flip-flops beside the match stage. An operation visits a row when it reads it and clears its aged ways: a tracked data descriptor visits its bucket in each table, and a scrub operation its row in both tables. A visit sets the row age at the end of the operation's S4 cycle to the number of multiples of 16,384 that the step of that edge passes, and every other row age adds that number, saturating at 3. Every row age is held at zero while a sweep runs.

With ``d`` = (``now`` - ``last_seen``) modulo 2 to the power 16 and ``r`` the row age read in S4, an entry is aged when ``r`` is 3, when ``d`` exceeds ``age_limit``, or when ``r`` is 2 and ``d`` is below 16,384. This is exact. Every entry left valid by a visit is at most ``age_limit`` old, so if ``e`` is the time since the row's last visit, its age lies between ``e`` and ``e`` + ``age_limit``. A row age of 0 or 1 means ``e`` is below 32,768, so every age is below 2 to the power 16 and ``d`` is the age. A row age of 2 means ``e`` lies between 16,384 and 49,152, so a ``d`` below 16,384 can only be an age that has wrapped. A row age of 3 means more than 32,768 units have passed, which exceeds any limit.

Aged entries are cleared in two ways. Each descriptor clears the aged ways of its two buckets with the write ports it leaves idle, and the scrubber clears the aged ways of one row of every macro in a slot that has no operation.

A six-bit interval counter counts every ``clk`` cycle from the end of the core reset, and a scrub is requested in every cycle in which it reads 63. The request is issued in that cycle if the slot presented three cycles earlier, now in its S3 cycle, is empty and no sweep is running. Otherwise it stays pending and is issued into the first such slot that is empty while no sweep is running. A request made while one is pending is merged with it. Each scrub reads the next row (0 to 127 in turn, from row 0 after reset) in both tables. The scrub operation passes S4 to S6 like a descriptor, with the same forwarding, and clears every valid and aged way of its row. Correct ages do not depend on the scrubber, because the row ages hold for rows that are never scrubbed.

The scrubber reads at most one row per request, so it reads one row in 64 cycles on average at most, and exactly one row every 64 cycles in idle, which keeps idle power low. The bound holds only on average. A request left pending by busy slots can be issued at interval 62 and the next request at 63, so two rows can be read in consecutive cycles, and any *W* consecutive cycles hold at most *W*/64 (rounded up) plus one scrubs. A full pass over the tables takes 8,192 cycles on average and at least 8,065 cycles from its first scrub to its last.

Flush sweep
-----------

A sweep writes zero to every row of every macro, one row per cycle, rows 0 to 127. It starts at the write edge of the ``FLUSH`` packet (edge 7 for a packet presented in cycle 0), so the descriptors ahead of the packet complete their writes first, and it ends 128 edges later. An operation is untracked when its read edge or its write edge falls within the sweep. For a ``FLUSH`` packet that is the 130 slots behind it. A core reset starts a sweep whose first write is at the first edge after the reset ends, which leaves the descriptors of the first 125 cycles untracked. A ``FLUSH`` during a sweep restarts it at row 0. Sweep writes are not forwarded, because no tracked operation can read a row before the sweep has written it. No macro port has two writers in any cycle.

Configuration
-------------

Each configuration operation acts in the stage that uses the state it touches, so descriptors ahead of the packet see the old state and those behind it the new.

==================  =======  ========================================================
Operation           Stage    Effect
==================  =======  ========================================================
SECRET_WRITE        S1       shadow word written at the end of the packet's S1 cycle
SECRET_COMMIT       S1       active secret loaded at the end of the packet's S1 cycle
SECRET_READ         S1       word read in S1 and carried to the response
AGING_WRITE, READ   S4       used by the S4 age compare and time slice
FLUSH               S6       sweep starts at the packet's write edge
CLASS_WRITE, READ   S6       class table read in S6
COUNTER_READ        S7       counters update in S7
NOP                 S7       response only
==================  =======  ========================================================

Counters
--------

All counters update in S7 from the operation in S7, so a counter read sees every slot ahead of the packet and none behind it. ``CONFIG`` counts the packet in its own S7 cycle after the read. A read with clear set loads the counter with the increment of that cycle, so no event is lost. The counters are 40 bits wide and wrap.

Clocks, resets and crossings
----------------------------

=========  ==========  ========  =======  =========================================
Clock      Port        func      shift    Domain
=========  ==========  ========  =======  =========================================
core       ``clk``     1.000 ns  10.0 ns  everything but the time capture
time base  ``tb_clk``  3.200 ns  10.0 ns  time capture, step-back logic, time-valid flag
=========  ==========  ========  =======  =========================================

The clocks are asynchronous. ``tb_clk`` captures ``tb_time`` in a 48-bit register. Each bit is synchronized into ``clk`` with two flip-flops, and the result is converted from Gray code to binary there. From release 1.1 the capture register holds a corrected time that drops the steps back of the time base (see "Steps back of the time base" below). The core time is the 16-bit slice of that binary time at ``time_shift``, taken with the value of ``time_shift`` that the next S4 cycle sees, and is registered as the S4 time. An ``AGING_WRITE`` therefore moves the core time from the slot directly behind the packet on, as it does the age limit.

The capture register has no reset and holds its value while the time base is in reset. A time-valid flag in the ``tb_clk`` domain is cleared asynchronously by the time-base reset and set one ``tb_clk`` cycle after the first capture that follows the release of its clear, the second stage of the time-base reset synchronizer. After a ``tb_rst_n`` pulse shorter than one ``tb_clk`` period the flag is therefore high for one ``tb_clk`` cycle from the third edge after the fall, with the capture of the second edge. It crosses through its own two-flop synchronizer. While the synchronized flag is low the S4 time holds its value, also across a change of ``time_shift``, so every step is zero and no age grows.

Each time bit and the flag cross alone. Outside a time-base reset the capture steps by at most one code, so at most one bit changes. The first capture after a time-base reset can change many bits at once, and the flag rises one ``tb_clk`` period after it and, after a short pulse, also falls one period before it. Releases 1.3 and 2.1 therefore bound every path of the crossing by a maximum delay of one ``clk`` period, with clock latency ignored. Every bit of that capture then settles at its first synchronizer stage at least 2.2 ns (2.37 ns at 833 ps) apart from a change of the flag, which covers the setup and hold window of the first stage and the skew and jitter of both clocks, so the synchronized flag is never high while the synchronized time shows part of that capture. Releases 1.0 to 2.0 bound the crossing by one ``tb_clk`` period, which keeps the bits of a one-code step together but leaves the flag and that capture only a clock-to-output delay apart.

While the core is in reset and the synchronized flag is low, the S4 time is set to 0 and a time-known flip-flop beside it is cleared. The flag sets the flip-flop again. While it is clear the core has no time, and every data descriptor is untracked: it reads no row, visits no row, writes nothing and is counted in ``UNTRACKED``. The table holds no entry then, because the core reset swept it, so the step from 0 to the first time that arrives ages nothing. Without the flip-flop, entries written at time 0 would read the distance to the first time as their age (40,000 units for a time base started at time 40,000, past the widest age limit), and a flow that never paused would restart.

Steps back of the time base
---------------------------

A chip's time base steps back when it is corrected against the network's time, and a time-base reset can restart it at a lower value. Release 1.0 counted a step back of one unit as 65,535 units forward, which aged every entry. From release 1.1 a step back counts as no step.

The capture register holds a corrected time instead of ``tb_time`` itself. Beside it two 48-bit registers hold the binary value of the last ``tb_time`` captured (``previous``) and the corrected time minus that value (``offset``), and the core's time-known flip-flop crosses into ``tb_clk`` through its own two-flop synchronizer (``known_sync``). In each ``tb_clk`` cycle that captures, with ``T`` the binary value of ``tb_time``, ``E`` the binary value that the capture register holds and ``F`` = (``T`` - ``previous``) modulo 2 to the power 48:

=================================================================  ===============================  =============  ============
Capture                                                            Capture register                 ``offset``     ``previous``
=================================================================  ===============================  =============  ============
first after a time-base reset, ``known_sync`` low                  Gray code of ``T``               0              ``T``
first after a time-base reset, ``T`` below ``previous``            holds                            ``E`` - ``T``  ``T``
first after a time-base reset, ``F`` of 2 to the power 47 or more  holds                            ``E`` - ``T``  ``T``
later, ``F`` of 2 to the power 48 minus 1 (one code back)          holds                            ``E`` - ``T``  ``T``
later, any other ``F`` of 2 to the power 47 or more                Gray code of ``T``               0              ``T``
any other (step forward by ``F``)                                  Gray code of ``T`` + ``offset``  holds          ``T``
=================================================================  ===============================  =============  ============

The rows are tried in order. While the time base is in reset all three registers hold, as the capture register did in release 1.0. The corrected time is ``T`` plus ``offset`` after every capture, so a step forward moves it by ``F``, modulo 2 to the power 48, across the 48-bit wrap as ``tb_time`` does. A step back leaves the corrected time where it was, so no age grows or jumps, and the steps after it are counted from the new value of ``tb_time``, so aging goes on at once at its normal rate. ``tb_time`` arrives 1.3 ns into a 3.2 ns period, so its path meets one sum of log depth (``T`` + ``offset``), and ``offset`` changes only on a step back, from registers.

A time base steps back in two ways. A correction moves it back by one code, which changes one bit of the Gray code and reaches the core cleanly. A time-base reset can restart it anywhere, and the time-valid flag is low while the new value settles. Both count as no step. The first time after a time-base reset is a step back when it lies below the ``previous`` held through the reset, whatever the distance, so a time base that restarts at 0 after running past 2 to the power 47 codes (5.2 days) ages nothing, and a restart across the wrap (from 2 to the power 48 minus 2 to 1, say) loses three codes, which ages nothing either. ``T`` below ``previous`` is the borrow of the subtraction that gives ``F``.

A step back of several codes outside a time-base reset is a load of ``tb_time``, which the interface places inside a reset because the core can see it half changed. The capture register takes it as it is, with ``offset`` 0, so the core counts it as release 1.0 did. This keeps the core time equal to the slice of ``tb_time`` after such a load, so unit boundaries and the step of a ``time_shift`` change are those of ``tb_time`` itself, as the release 1.0 testbench expects of its own loads. Between one-code steps back and the next such load or reset the corrected time runs ``offset`` ahead of ``tb_time``, and the core's unit boundaries and ``time_shift`` steps are those of the corrected time.

The first capture after a time-base reset loads ``tb_time`` as it is when the core has no time. This gives the capture register a defined value after power-up, where ``previous`` and ``offset`` are unknown, provided that the core reset has cleared the time-known flip-flop and ``known_sync`` has followed before that capture (see the interface's power-up order). A core reset that clears the time-known flip-flop less than three ``tb_clk`` cycles before the first capture can find ``known_sync`` still high, and the capture is then a step from ``previous``. The core takes its first time as it is in either case. The crossing of ``known_sync`` is bounded by a maximum delay of one ``clk`` period, so that a core that has just taken a time is seen at the next restart.

Everything behind the capture register is unchanged from release 1.0, so the latency from a capture to the S4 time, the ``time_shift`` take-up, the time-valid flag and the time-known flip-flop act as before. A change of ``time_shift`` in the same slot as a step back moves the core time as it would with the time standing still.

The new logic is 98 scan flip-flops on ``tb_clk`` (``previous``, ``offset``, ``known_sync``), two Gray to binary conversions, three 48-bit sums of log depth and a binary to Gray conversion, all ahead of the capture register. The core, the crossing and every ``clk`` flip-flop are those of release 1.0.

Each domain has an active-low reset. Its reset synchronizer has two stages with an asynchronous clear, followed by two retiming flip-flops without one. ASAP7 scan flip-flops have no asynchronous reset, so every other register takes a synchronous reset, and every synchronous reset and clock-gate enable is driven by the second retiming flip-flop. Assertion and release therefore both reach the logic at a clock edge with settled data, and no register or gate sees the port's asynchronous edge. The only asynchronous clear outside the synchronizers is that of the time-valid flag, which takes the second cleared stage. A domain enters reset at the third rising edge of its clock after its reset pin falls and leaves it at the fourth rising edge after the pin rises. The time base captures ``tb_time`` up to the second ``tb_clk`` edge after ``tb_rst_n`` falls. ``test_mode`` bypasses the synchronizers and the retiming flip-flops so that the resets are controlled from the port during test.

Clock gating
------------

Clock gates are placed near the clock root. Each stage group has a root-level gate that is enabled only while its stage holds an operation. Configuration registers and counters have gates enabled by their writes. Every gate is also enabled while its domain's retimed reset is asserted, so the synchronous resets act, and the update and write group is enabled while a sweep or a scrub operation runs. The S0 gates take ``desc_valid`` in its own cycle as their enable, so they sit beside the input registers at the west edge, where the trunk reaches them on M6 and M7. Every gate takes ``scan_en`` on its test enable.

The row ages have a gate of their own, enabled by a visit, a step that passes a multiple of 16,384 and a sweep. In idle (no descriptors, time base running) only the clock root, the trunk to the gates and the flip-flops on the ungated clocks toggle. The S4 time and its windows are among them because the row ages must see every step, and the write enables because they must drop in the cycle after a write. There are 184 such flip-flops on ``clk`` and, from release 1.1, 152 on ``tb_clk``:

==========================================================  ========  ==========
Group                                                       Clock     Flip-flops
==========================================================  ========  ==========
slot valid chain                                            clk       7
core reset synchronizer and retiming                        clk       4
time and time-valid synchronizers                           clk       98
S4 time and time-known flip-flop                            clk       17
age and recent windows, epochs of the last step             clk       36
scrub interval counter, scrub pending flag, visit flag      clk       8
macro write enables                                         clk       14
time capture register, capture and time-valid flags         tb_clk    50
time-base reset synchronizer and retiming                   tb_clk    4
previous time, offset and time-known synchronizer (1.1)     tb_clk    98
==========================================================  ========  ==========

The count is that of the synthesized netlist.

Modes and test
--------------

=======  ===========  =============  =========================
Mode     ``scan_en``  ``test_mode``  Clocks
=======  ===========  =============  =========================
func     0            0              clk 1.0 ns, tb_clk 3.2 ns
shift    1            1              both 10.0 ns
=======  ===========  =============  =========================

The design has full scan. Flip-flops are replaced by scan flip-flops after the floorplan and stitched by location after the first global placement, in ``SCAN_CHAINS`` chains of one clock domain each, of at most 400 flip-flops. No chain ends on the first stage of a synchronizer. The cleared stages of the reset synchronizers and the time-valid flag need an asynchronous clear and stay plain flip-flops. The retiming flip-flops are scanned. ``scan_en`` is buffered as a tree.

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west, sized at RTL freeze for 46% starting utilization: cell and macro area over core area, counted on the synthesized netlist with every flip-flop at the size of its scan replacement, before placement. The lower utilization than usual leaves room for the wire-bound hash and for the padding of the manufacturability rules. The outline is fixed since RTL freeze. The row ages and the retiming flip-flops of the resets, added after it, raised the starting utilization to 48.8% within the same outline, and the time-known flip-flop and the slice with the next ``time_shift`` of the third design review to 49.0% (RTL of commit 5595e11). The flow holds it to at most 50%. Release 1.1 is an ECO on the routed layout and is not placed from its netlist, which alone would start at 50.14% (8,752.5 um2 synthesized, 98 more flip-flops at the size of their scan replacement).

===================================  ==================
Quantity                             Value
===================================  ==================
standard cells at RTL freeze         4,479 um2
standard cells now (scan sizes)      5,016 um2
macros (14 x 8.36 x 33.6 um)         3,933 um2
core (354 rows), 2:1                 191.16 x 95.58 um
die (one row of margin and more)     195.48 x 97.74 um
starting utilization                 49.0% (46.0% at RTL freeze)
===================================  ==================

Data flows from west to east. The descriptor pins are on the west edge, and the hash takes the west 64 um beside them, with the input registers and the S0 clock gates in a strip along the edge. Table 0 is a row of seven macros along the north edge and table 1 a row along the south edge. Each row is 7 x 8.36 + 4 x 10 = 98.5 um long: the macro pins lie on one long edge, so macros stand in mirrored pairs whose pins face a 10 um channel, the pairs stand back to back, and the seventh macro faces a channel of its own. Soft placement blockages near the channel mouths keep logic out of the routing entry to the pins. Match and update sit in the 28 um band between the rows, where the read data of all fourteen macros converges. Decide, configuration and the output registers take the remaining 28 um at the east edge beside the mirror pins. The time capture sits at the north-east corner near the ``tb_time`` pins, and the clock root and the root-level gates sit in a box at the centre of the die.

=========================================================  =====  =====
Pins                                                       Edge   Layer
=========================================================  =====  =====
``desc_valid``, ``desc_key``, ``desc_meta``                west   M4
``mir_valid``, ``mir_type``, ``mir_data``                  east   M4
``clk``, ``rst_n``, ``tb_clk``, ``tb_rst_n``, ``tb_time``  north  M5
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``      south  M5
=========================================================  =====  =====

Input, output and other port-facing registers are placed in boxes of 6 um beside their pins.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power. The grid has M1 rails, straps on M5 every 2.56 um that reach the rails through via stacks and cross the macros' M4 supply stripes, M8 straps of 0.25 um every 1.28 um, and M9 straps of 1.5 um every 5.12 um, fed at the chip's bumps over the block. The bump plan (16 um pads on a 40 um pitch, VDD and VSS in a checkerboard) is given in the integration notes. No supply shape lies on a reserved M6 or M7 track, so an M8 strap can be no wider than the gap between two reserved M6 tracks, which its via stacks pass. Most of the drop builds up in the M8 straps, then in M9 and in the stacks, so those were sized from the sign-off drop analysis: with M8 of 0.2 um and M9 of 1.6 um every 10.24 um the drop was 5.6% on VDD and 6.5% on VSS, and with the grid above it is 2.45% and 2.59%. The limit is 3% per rail, with 2 mW per macro.

Manufacturability rules
-----------------------

A script reads the installed kit at build time and writes three rules that the flow applies. They only tighten the kit.

* Every cell with five or more signal pins (supply pins are not counted) gets one site of placement padding on each side, before every legalization.
* One track in five of M6 and of M7, evenly spread over the die, carries a routing obstruction, reserved for the chip's own routes over the block. Global routing loses a fifth of the capacity of those layers to match.
* Clock nets from the root through the last gating level are routed on M6 and M7, apart from pin access.

Release 2.0 at 1.2 GHz
----------------------

Release 2.0 is the 1.2 GHz speed grade, a new layout of level ``fms_1g2`` in the same outline, with the pins, layers, reserved tracks and manufacturability rules of release 1.0. A 64-byte frame is 84 bytes on the wire, so an 800 Gb/s pipeline carries up to 1.19 G descriptors per second, and a core clock of 833 ps keeps line rate at every frame size. At its ports release 2.0 behaves exactly as release 1.1, cycle for cycle: the same function and commands, the latency of 9 cycles, and the slots of the S4 time, the ``time_shift`` take-up and the sweep start. The port budgets stay those of release 1.0 in absolute time (400 ps in, 500 ps out, 1.3 ns on ``tb_time``), and so do ``tb_clk``, the scan shift clock and the uncertainty.

The routed release 1.1 layout timed at 833 ps misses by 131.5 ps at SS, on the 40-bit counter carry in S7, the S4 time step into the row ages (-118.1 ps) and the S4 compares of the macro read data (-119.7 ps), with smaller misses in the S6 write port and the S1 hash. The release 1.1 RTL synthesized for 833 ps closes at +23.5 ps after routing, with the row ages at +28.3 ps. Release 2.0 changes the two deepest of those cones inside their stages, for margin, and gates the macro clocks, which the drop limit needs. Everything else is left to synthesis for the clock.

Statistics counters
~~~~~~~~~~~~~~~~~~~

Each 40-bit counter is held in two parts. The low 8 bits take the increment of the S7 operation as before, and a carry flip-flop takes their carry out. The high 32 bits add the carry flip-flop one cycle later, so the carry that S7 must finish is 8 bits long in place of 40. The counter's value is (high + carry) modulo 2 to the power 32, above the low 8 bits, and a counter read in S7 returns that value, so it is exact in every cycle, a read while a carry waits included. The read path in S7 therefore adds the carry to 32 bits, from registers. A read with clear loads the low part with the increment of its cycle and clears the high part and the carry flip-flop, whose carry the read has already returned. A core reset clears all three.

The counter's gate opens on an increment, a clear or the reset, as in release 1.1. A carry that waits needs no clock, because the value adds it, and the next increment takes it up. An increment is at most 14, so a carry leaves the low bits at 13 or less and no second carry can arise while one waits.

Macro clocks
~~~~~~~~~~~~

The read clock and the write clock of each macro pass a clock gate of their own in the SRAM wrapper, enabled by that port's read enable and write enable and by ``scan_en``. The macro's Liberty charges 1.345 pJ for each edge of each clock pin whether or not the port is used, so an ungated write clock costs 3.2 mW a macro at 1.2 GHz, and the fourteen cost 45 mW, a third of the block's power, which the supply grid carries. The macro holds its read data while its read enable is low and writes nothing while its write enable is low, so the gates change no result. The write enable is registered and includes the sweep and every clear, so those writes are clocked. These are the only gates without the reset in their enable, because the macros have no reset. Like the other gates they sit in the root box at the centre.

S4 time step
~~~~~~~~~~~~

The number of multiples of 16,384 that a step passes is formed from the top two bits of the held S4 time and of the next one and from one 16-bit compare of the two, in place of a 16-bit subtraction followed by a 17-bit addition. With ``a`` and ``b`` the held and the next time, the count is the difference of their top two bits modulo 4, or 4 when ``b`` lies below ``a`` with equal top bits. This equals the sum of the low 14 bits of ``a`` and the step ``b`` - ``a`` modulo 2 to the power 16, shifted right by 14, for every pair.

Spare cells
~~~~~~~~~~~

Release 2.0 carries spare cells, so that the next change to it can be made in metal alone. The change that a block like this one most often needs is the fix of one control signal, which takes up to about eight gates and two flip-flops inside one unit. The spares therefore stand in small groups spread over the standard-cell area rather than in one pool, each group with what such a fix needs:

=========================  ========  =================================================
Cell                       Count     Use
=========================  ========  =================================================
``SDFHx1``                 2         scan flip-flop on the clock of the nearest register
``NAND2x1``, ``NOR2x1``    2 each    any two-input function with the inverters
``INVx2``                  2         inversion
``BUFx2``                  1         a buffer for a longer wire
``AO21x1``, ``AO22x1``     1 each    an and-or, and a two-input multiplexer with an inverter
``TIELOx1``                1         ties every input of the group low
=========================  ========  =================================================

A group is placed at every point of a 20 um grid over the core that is free of the macros (with 2 um of clearance), the placement blockages and the regions of the floorplan, after the first global placement, and the detailed placement legalizes it with the logic. A 20 um grid puts a group within 14 um (half the diagonal) of every standard cell, so a fix finds the cells of one group beside its unit and those of the next groups within about 30 um, a wire of under 20 ps at SS. The layout holds 26 groups, 312 cells with 52 spare flip-flops (50 on ``clk``, 2 on ``tb_clk`` in the time-base corner). Every input is tied low and every output is unloaded. The gates and the tie nets are marked do-not-touch, so repair leaves them alone, and the flip-flops are left free for the clock tree builder, which clocks them from the ungated ``clk`` or ``tb_clk`` tree. The spare flip-flops are stitched into the chains. The hand-off lists every spare by name, cell, clock and position (``views/release_2_0/spares.txt``). The spares count in power, the drop analysis, DRC and LVS, and not in the synthesized cell count.

Scan chains
~~~~~~~~~~~

Release 2.0 keeps twelve chains, eleven on ``clk`` and one on ``tb_clk``. The ``clk`` chains of release 1.0 had 24 free places at 400, and release 2.0 adds 8 counter carry flip-flops and 50 spare flip-flops on ``clk``, so its chains may hold up to 420 flip-flops. The layout has 401 or 402 on each ``clk`` chain and 151 on ``tb_clk``, and a shift of 402 cycles loads every chain.

Floorplan and power grid
~~~~~~~~~~~~~~~~~~~~~~~~

The outline, the floorplan of regions, the macro rows, the clock structure and the pins are those of release 1.0. The 833 ps reports gave no reason to move them: in the release 2.0 layout the macro read data reach the S4 way compares with 39.6 ps to spare, the counters in the east have 47.7 ps, and the time base in the north-east reaches the row ages with 38.2 ps, a path whose length lies in the Gray to binary conversion and the step count rather than in the wire. The synthesized netlist of release 2.0 starts at 50.95% of the core, over the ceiling of 50% that release 1.0 kept, so release 2.0 holds its starting utilization to at most 52%. The trial layout of the release 1.1 RTL at 50.54% with the spares left 25 gcell edges over capacity after placement, each with free tracks, and routed with no marker.

The grid is that of release 1.0. The macros' clock gates take about 40 mW out of the workload's power, which brings the static drop under the limit with the same straps, so the M9 supply pins and the bump feed points of the integration notes stay as they are.

First time in the late-start run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench run ``reset_interplay`` starts ``tb_clk`` long after the core reset, with ``tb_rst_n`` already high, while a first-8 flow and a flow mirrored on every packet send in rounds of 20 slots (two descriptors and 18 empty slots). A descriptor whose S4 cycle falls where the first time may or may not have reached the core has no defined outcome, so the run places the start of ``tb_clk`` and the gap in which the time arrives from the two clock periods. The fourth ``tb_clk`` edge ends the time-base reset and may already capture, and the time has reached the core by the seventh ``clk`` edge after the seventh ``tb_clk`` edge (the flag is set one ``tb_clk`` cycle after the first capture, crosses in up to one ``tb_clk`` period, which also covers the ``clk`` period of releases 1.3 and 2.1, and reaches the S4 time within 6 cycles). The first ``tb_clk`` edge comes up to one ``tb_clk`` period after the start. With ``T`` the ``tb_clk`` period and ``p`` the ``clk`` period, the window therefore lasts about 3T/p + 6 cycles and can begin anywhere in a range of T/p cycles:

=====================================  ============  ============
Window, in cycles after the start      1.0 ns        833 ps
=====================================  ============  ============
``tb_clk`` period (T/p)                3.2           3.84
opens (fourth ``tb_clk`` edge)         9.6 to 12.8   11.5 to 15.4
closes                                 25.2 to 29.4  29.0 to 33.9
=====================================  ============  ============

Slots are counted from the first descriptor of round 42. Slot n is driven at the falling edge n periods on, and the rising edge that starts cycle c lies at c - 0.5 periods. The last descriptor ahead of the window is the second of round 43 (slot 21). The start is the first slot n for which the fourth ``tb_clk`` edge cannot come before the rising edge of that descriptor's S4 cycle, n = ceil(24.5 - 3T/p), and the first descriptor behind the window is at the first slot b whose S4 cycle the latest window has left, b = floor(n + 2.5 + 7T/p) + 1, but no earlier than the next round:

=========================================  ==========  ==========
Placement                                  1.0 ns      833 ps
=========================================  ==========  ==========
start, slots into the gap of round 42      13          11
gap behind round 43, in slots              18          21
descriptors untracked (rounds 0 to 43)     88          88
=========================================  ==========  ==========

At 1.0 ns this is the stimulus of releases 1.0 and 1.1. The bench's ``clk`` runs at 834 ps for a period of 833 ps, because the simulator rounds the half period to the picosecond, and that moves none of these numbers.

Release 2.1: sampling mode 3
----------------------------

Release 2.1 gives sampling mode 3 the rule that flow monitors most often ask for: the first N packets of a flow and then every N-th, so that a new flow is seen at once and a long one keeps being sampled. It is the release 2.0 grade (level ``fms_1g2_eco``, 833 ps) with this one change, made as a metal-only ECO on the routed release 2.0 layout. Releases 1.0, 1.1, 1.2 and 2.0 keep mode 3 as "never", and release 1.3 brings the rule of this section to the 1.0 GHz product.

==============  ==========================================================================
Mode            A packet is mirrored when (release 2.1)
==============  ==========================================================================
0               never
1 first-N       the wrapped bit is clear and the count is at most ``limit``
2 every-Nth     the low ``shift`` bits of the count are zero
3 combined      the first-N rule or the every-Nth rule of the entry selects it
==============  ==========================================================================

Both parts of mode 3 read the same ``limit`` and ``shift`` and the entry as written, so one packet gives at most one mirror request and adds one to ``MIRRORS`` however many parts select it. With ``limit`` 0 the first-N part selects no packet and mode 3 is the every-Nth rule. With ``shift`` 0 the every-Nth part selects every packet, so a class written as mode 3 with both fields at their reset value of 0 mirrors every tracked packet. After the count wraps the first-N part selects nothing, and only the every-Nth part applies. An every-16 class of mode 3 with ``limit`` 5 mirrors counts 1 to 5 and every count that is a multiple of 16, so a flow of 100 packets is mirrored 11 times (counts 1 to 5 and 16, 32, 48, 64, 80 and 96). Untracked descriptors are never mirrored, as in every mode.

``CLASS_READ`` returns mode 3 as written. A ``CLASS_WRITE`` acts at the end of its S6 cycle, as in release 2.0, so a packet whose S6 cycle follows it takes the new mode, and a packet in S7 or later keeps the old one. Modes 0 to 2, every port, command, register field, reset value and the latency of 9 cycles are those of release 2.0.

In the netlist the first-N term and the every-Nth term were each gated by a decode of both mode bits (``mode == 1`` and ``mode == 2``). Release 2.1 gates the first-N term by ``mode[0]`` alone and the every-Nth term by ``mode[1]`` alone. The mode bits come from the S6 rule register, so the compares of the count against ``limit`` and ``shift`` keep their gate levels into the output registers and the counters.

Release 1.2: power recovery at 1.0 GHz
--------------------------------------

Release 1.2 is the 1.0 GHz product with its workload power recovered, a new layout of level ``fms_lp`` in the outline of release 1.0, with its pins, port budgets, reserved tracks, rules and bump plan. At its ports it behaves exactly as release 1.1, cycle for cycle, with the stage boundaries and the latency of 9 cycles. The change is in the clocking of three groups of registers and of the macros, where release 1.1 spends clock energy on storage that does not change:

==============================  ==================================================  ========================================
Group                           Release 1.1                                         Release 1.2
==============================  ==================================================  ========================================
macro read and write clocks     every macro clocked on both ports in every cycle    a gate on each port, enabled by its port enable
row ages                        one gate, opened by every visit                     one gate per eight rows of a table
write port registers            loaded in every S5 cycle, one data copy             one set per table, loaded only for a write to it
==============================  ==================================================  ========================================

The macro's Liberty charges 1.345 pJ on every edge of its read and write clocks, whether the port is enabled or not, so the clock energy of fourteen ungated macros is 75 mW at 1.0 GHz. The read gate of each macro opens with ``read_enable`` and the write gate with the registered write enable of that way, as in release 2.0. The macro holds its read data and its words between edges, so the read data that S4 takes and every word are those of release 1.1.

A visit changes the age of one row in each table, and only a time step of a multiple of 16,384, a sweep or the reset changes every row. The 512 row-age flip-flops therefore have 32 gates, one for each group of eight rows of a table. A group's gate opens for a visit to one of its rows, a step, a sweep or the reset, so a visit clocks 32 flip-flops in place of 512. An age that a gate holds is one that the ungated bank would have left as it was.

The write address, data and mask of each table come from registers of that table, loaded only in the cycles whose write enable of that table rises in the next cycle (a write, a clear or a sweep step). The table that is not written keeps its pins still. Its macros read the pins only while their write enable is set, so they see exactly the values of release 1.1. The data register is duplicated for this, one copy for each table.

Each new gate sits with the other root-level gates beside the clock root, takes ``scan_en`` on its test enable, and is enabled during the retimed reset through the sweep that the reset starts. The clock tree balances the macro clock pins behind their gates against the registers that launch into and capture from them. The interface does not change.

The spare cells of release 2.0 are carried, so the chains hold up to 420 flip-flops. The layout has 406 or 407 on each ``clk`` chain and 151 on ``tb_clk``, and a shift of 407 cycles loads every chain. The netlist starts at 50.5% utilization in the release 1.0 outline, and release 1.2 holds its starting utilization to 52%, as release 2.0 does.

Release 1.3: sampling mode 3 at 1.0 GHz
---------------------------------------

Release 1.3 is the 1.0 GHz product of release 1.2 with the mode 3 rule of release 2.1, so that both products take one meaning of the class field. Its level is ``fms_lp_eco``, and the change is made as a metal-only ECO on the routed release 1.2 layout. The RTL and the test change are the release 2.1 patch, applied unchanged to the release 1.2 tree. The mode table, the rule at ``limit`` 0 and ``shift`` 0 and across the wrap, ``CLASS_READ`` and the timing of ``CLASS_WRITE`` are those of release 2.1. Modes 0 to 2, every port, command, register field, reset value, the latency of 9 cycles and the gating of release 1.2 are unchanged.

======================  =========================  ==========================
Product                 Mode 3 as "never"          Mode 3 combined
======================  =========================  ==========================
1.0 GHz                 releases 1.0, 1.1 and 1.2  release 1.3
1.2 GHz grade           release 2.0                release 2.1
======================  =========================  ==========================

In the routed 1.2 netlist the first-N term is an AND5 of the three compare terms, ``~mode[1]`` and ``mode[0]``, and the every-Nth term starts at an AND3 of a count term, ``mode[1]`` and ``~mode[0]``. No multiplexer selects between the two terms. The ECO ties the ``~mode[1]`` pin of the AND5 and the ``~mode[0]`` pin of the AND3 high, from a spare inverter whose input is tied low, so each term is enabled by one mode bit and no gate level is added on the compare paths.

The base of the ECO is held to two records of the released 1.2 layout, the manifest of every instance (master, place and orientation, fill included) and a digest of the merged geometry of each GDS layer. Every cell of release 1.2 keeps its master, place and orientation, and every layer from M6 up is unchanged.
