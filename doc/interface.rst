==============================
Dungun-WFA ports and registers
==============================

The cluster takes alignment jobs on a 256-bit port and returns results on a
64-bit port, both in the fabric domain on the south edge. A 16-bit register
ring passes through the cluster from west to east. Inside, the top loads
each engine over a 128-bit bus and takes back an origin stream and a done
word. The algorithm and the reset rules are in ``doc/plan.rst``, and the
port timing budgets are in ``doc/plan.rst`` and ``doc/integration.rst``.

Bit ranges are written [msb:lsb]. Bits not listed are sent as 0 and ignored
on receipt. The job header is the exception, because a reserved bit set to 1
makes it malformed.


Cluster ports
=============

.. list-table:: ``dungun_cluster``
   :header-rows: 1
   :widths: 20 7 7 14 10 42

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``ref_clk``
     - in
     - 1
     -
     - south
     - PLL reference, 100 MHz, and the core clock in ``shift``
   * - ``fabric_clk``
     - in
     - 1
     -
     - south
     - fabric clock, 1.0 GHz
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - fabric reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - ring reset, active low
   * - ``job_valid``
     - in
     - 1
     - ``fabric_clk``
     - south
     - job beat offered
   * - ``job_data``
     - in
     - 256
     - ``fabric_clk``
     - south
     - job beat
   * - ``job_ready``
     - out
     - 1
     - ``fabric_clk``
     - south
     - job beat taken when high with ``job_valid``
   * - ``res_valid``
     - out
     - 1
     - ``fabric_clk``
     - south
     - result beat offered
   * - ``res_data``
     - out
     - 64
     - ``fabric_clk``
     - south
     - result beat
   * - ``res_ready``
     - in
     - 1
     - ``fabric_clk``
     - south
     - result beat taken when high with ``res_valid``
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - flit from the west neighbour
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - west
     - flit
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - east
     - flit to the east neighbour
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - east
     - flit
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in ``shift``, 0 in ``func``
   * - ``scan_in``
     - in
     - 40
     - per chain
     - south
     - chain inputs, chains as in ``doc/plan.rst``
   * - ``scan_out``
     - out
     - 40
     - per chain
     - south
     - chain outputs

A beat on the job or result port is transferred at a rising edge of
``fabric_clk`` at which valid and ready are both high. Once the sender raises
valid, it keeps valid high and the data unchanged until the transfer. Ready
can change at any time, and idle cycles can come between any two beats.


Jobs
====

A job is a header beat followed by its data beats.

.. list-table:: job header, beat 0 of ``job_data``
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - legal values
   * - [15:0]
     - tag
     - any, returned in the result
   * - [28:16]
     - tlen
     - target length, 1 to 4,096
   * - [31:29]
     - reserved
     - 0
   * - [44:32]
     - qlen
     - query length, 1 to 4,096
   * - [47:45]
     - reserved
     - 0
   * - [51:48]
     - x
     - 2, 4 or 6
   * - [55:52]
     - o
     - 0, 2 or 4
   * - [59:56]
     - e
     - 2, 4 or 6, with o + e at most 6
   * - [255:60]
     - reserved
     - 0

When both lengths are in 1 to 4,096, the header is followed by
ceil(tlen / 128) target beats and then ceil(qlen / 128) query beats, 128
bases a beat. Base 128b + i of a sequence is in bits [2i+1:2i] of its beat
b, counting from the first beat of that sequence. Bits past the end of a
sequence are ignored, and the host sends them as 0.

A header is malformed when a length is 0 or over 4,096, a penalty is outside
its legal set, or a reserved bit is 1. The job is answered with status 3. If
both lengths are in range, its data beats are taken and discarded.
Otherwise the header stands alone and the next beat is a header. A
well-formed job whose end diagonal tlen - qlen lies outside -64 to +63 is
answered with status 1, and its data beats are taken and discarded.

The top answers a status 1 or status 3 job from its header and takes the
data beats after that. Its result can therefore appear on ``res_data``
before the last data beat of the job has been sent, and a host must accept
it then.


Results
=======

A result is a header beat followed by ceil(n / 32) transcript words, where n
is the number of codes. The beats of one result are sent in order with no
other result between them.

.. list-table:: result header, beat 0 of ``res_data``
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [15:0]
     - tag
     - the job's tag
   * - [19:16]
     - status
     - 0 to 3, as in ``doc/plan.rst``
   * - [21:20]
     - engine
     - the engine that ran the job
   * - [29:22]
     - tend
     - end step
   * - [37:30]
     - kend
     - end diagonal, signed
   * - [46:38]
     - n
     - number of codes, at most tend
   * - [63:47]
     - 0
     -

.. list-table:: header fields by status
   :header-rows: 1
   :widths: 10 18 18 36 18

   * - status
     - engine
     - tend
     - kend
     - n
   * - 0
     - 0 to 3
     - end step
     - tlen - qlen
     - codes sent
   * - 1
     - 0
     - 0
     - tlen - qlen, low 8 bits
     - 0
   * - 2
     - 0 to 3
     - 255
     - tlen - qlen
     - 0
   * - 3
     - 0
     - 0
     - 0
     - 0

Code j, where j = 0 is the first code emitted and so the last operation of
the path, is in bits [2(j%32)+1:2(j%32)] of transcript word j / 32. Unused
bits of the last word are 0. The codes are X = 0, I = 1, D = 2 and E = 3.
A host matches results to jobs by tag.


Register ring
=============

The ring carries 16-bit flits with a valid bit on ``ring_clk``. The nodes of
a cluster, in ring order, are ``ring_top``, ``u_engine0``, ``u_engine1``,
``u_engine2`` and ``u_engine3``, after which the ring leaves east for the
next cluster. Every node adds one register stage for the flits that pass it.

Flits
-----

A request and a reply each take two flits on consecutive cycles, A then B,
with valid high on both.

.. list-table:: request
   :header-rows: 1
   :widths: 10 15 75

   * - flit
     - bits
     - field
   * - A
     - [15]
     - 1 (request)
   * - A
     - [14]
     - 1 write, 0 read
   * - A
     - [13:8]
     - hop count
   * - A
     - [7:0]
     - register address
   * - B
     - [15:0]
     - write data, 0 for a read

.. list-table:: reply
   :header-rows: 1
   :widths: 10 15 75

   * - flit
     - bits
     - field
   * - A
     - [15]
     - 0 (reply)
   * - A
     - [14]
     - write bit of the request
   * - A
     - [13]
     - error
   * - A
     - [12:8]
     - 0
   * - A
     - [7:0]
     - address of the request
   * - B
     - [15:0]
     - read data, or the request's data for a write, or 0 for a read that
       failed

A node that receives request flit A with a non-zero hop count passes it on
with the hop count less 1, and then passes flit B unchanged. A node that
receives hop count 0 takes both flits, performs the access and sends the
reply. Replies pass every node unchanged. So a request for the node n places
downstream of the host carries hop count n.

Access rules
------------

- At most one access is outstanding on the whole ring. The host sends a
  request only after the reply to the last one, or after 256 ``ring_clk``
  cycles without one.
- Every access that reaches its node gets a reply, writes included, unless
  a ring reset drops it.
- Registers at 0x00 to 0x0F are in the ring domain and answer whenever the
  ring domain is out of reset.
- Registers at 0x10 to 0x1F are in the core domain and are reached across a
  toggle request and acknowledge pair. While the core is in reset, or when
  it enters reset during the access, the node replies with error = 1 and the
  access has no effect.
- A write to a read-only register, and an access to an address that is not
  listed, reply with error = 1 and have no effect.

.. list-table:: ``ring_top`` registers (hop 0 within the cluster)
   :header-rows: 1
   :widths: 9 17 8 9 14 43

   * - address
     - name
     - access
     - domain
     - reset value
     - bits
   * - 0x00
     - ID
     - ro
     - ring
     - 0xD0A1
     - [15:0] identity
   * - 0x01
     - PLL control
     - rw
     - ring
     - 0x0001 (power-on)
     - [0] 1 holds the PLL in reset
   * - 0x02
     - PLL mult
     - rw
     - ring
     - 11 (power-on)
     - [5:0] multiplier of ``ref_clk``, 1 to 11. Values above 11 are
       outside the timed range, and the PLL is assumed never to lock at 0.
   * - 0x03
     - PLL trim
     - rw
     - ring
     - 8 (power-on)
     - [3:0] trim
   * - 0x04
     - status
     - ro
     - ring
     -
     - [0] lock (synchronized), [1] core clock from the PLL, [2] core in
       reset
   * - 0x05
     - revision
     - ro
     - ring
     - 0x00
     - [7:0] revision of the top, [15:8] 0
   * - 0x10
     - jobs accepted
     - ro
     - core
     - 0
     - [15:0] job headers taken by the dispatcher, malformed ones included,
       wrapping
   * - 0x11
     - results sent
     - ro
     - core
     - 0
     - [15:0] result headers written toward the fabric domain, wrapping

A write to PLL mult or PLL trim while PLL control bit 0 is 0 is refused with
error = 1, and the register keeps its value. A write to PLL control that
leaves bit 0 unchanged has no effect and replies with error = 0. The
registers 0x01 to 0x03 take their reset values only while ``core_rst_n`` and
``ring_rst_n`` are both asserted. The PLL sequence that a write to PLL
control starts is described in ``doc/plan.rst``.

The revision registers of both nodes read 0x00 in the base layout. Each
metal-only ECO of a level sets the next value in that level's register
(plan, Revision).

.. list-table:: engine ``ring_stop`` registers (hops 1 to 4 within the cluster)
   :header-rows: 1
   :widths: 9 17 8 9 14 43

   * - address
     - name
     - access
     - domain
     - reset value
     - bits
   * - 0x00
     - ID
     - ro
     - ring
     - 0xE0E0
     - [15:0] identity
   * - 0x01
     - revision
     - ro
     - ring
     - 0x00
     - [7:0] revision of the engine, [15:8] 0
   * - 0x10
     - jobs done
     - ro
     - core
     - 0
     - [15:0] done words sent, wrapping
   * - 0x11
     - status
     - ro
     - core
     - 0
     - [0] busy, from the cycle after the last load beat until the done
       word is sent, [1] a loaded job waits for ``bt_free``
   * - 0x12
     - steps computed
     - ro
     - core
     - 0
     - [15:0] steps launched, counted at the launch of each step's word
       31, wrapping
   * - 0x13
     - pause cycles
     - ro
     - core
     - 0
     - [15:0] cycles that launch nothing because of an extension while
       launching is still active, wrapping
   * - 0x14
     - job cycles
     - ro
     - core
     - 0
     - [15:0] cycles from the launch of a job's first word to its done
       word, wrapping

A job adds the steps that it launches to steps computed. That is tend + 1 to
tend + 5, never past step 255, and 256 for status 2, because later steps are
launched until the end becomes visible. Cycles in which a word waits for a
pending word are not pause cycles. Job cycles count every cycle in which the
engine runs a job or holds its done word, so a job adds its engine cycles
when ``done_ready`` is high and more while the done word waits for it. All
three counts of a job follow the cost rule in the plan, and the model's
``engine_cycles`` gives them.


Resets at the ports
===================

The effect of each reset on jobs and results is given in Dungun-WFA cluster,
section Resets. At the ports it shows as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - during the reset
     - after it
   * - job
     - ``job_ready`` falls at once with ``fabric_rst_n``. At a core reset it
       falls just after a rising edge of ``fabric_clk`` and is low from the
       second or third rising edge after ``core_rst_n`` falls, or after the
       ``ref_clk`` edge at which ``clock_ctrl`` sets its core reset hold
       (never earlier than the second). Every beat taken at an earlier edge
       belongs to a job that the core reset drops. ``job_ready`` stays low
       until both domains are out of reset.
     - The first beat taken is a header. A job offered in the first cycle
       in which ``job_ready`` is high is taken. After a fabric reset, every
       job whose engine is busy with it (bit 0 of the engine's status
       register) when ``fabric_rst_n`` falls is answered, unless an earlier
       reset cut its load. Which of the other jobs taken before the reset
       are answered is free.
   * - result
     - ``res_valid`` falls and stays low as ``job_ready`` does, and a result
       partly sent by then is not completed. Beats taken at the edges before
       a core reset closes the port can belong to such a result.
     - The next beat is a header, and every result sent after the reset is
       whole.
   * - ring
     - ``ring_out_valid`` is low from the second rising edge of ``ring_clk``
       after ``ring_rst_n`` falls, and flits on ``ring_in_data`` are dropped
       while the ring domain is in reset. The last flit sent before then can
       be a flit A with no flit B. A node serves a request only if flit B
       follows flit A in the next cycle, and passes on a lone flit A that is
       not its own, so the host must also drop a flit A that is not followed
       by flit B.
     - A request whose flit A is sampled at the fourth rising edge of
       ``ring_clk`` after ``ring_rst_n`` rises, or later, is served.
   * - ring, core registers
     - Accesses to the core registers (0x10 to 0x1F) reply with error = 1
       while the core is in reset (status bit 2). An access in flight when
       the core reset is asserted fails at the second or third rising edge
       of ``ring_clk`` after the assertion, unless the core side had
       answered it before the reset. It then returns the value read before
       the reset.
     - An access sent after status bit 2 reads 0 is served.

A fabric or core reset ends the hold of the beat on offer (the handshake rule
under Cluster ports). The host drops the job that it was sending and the
result that it was taking, and starts again at a header. The rules by which
the host learns of every core reset are given in Integration notes, section
Resets.

After power-on the core stays in reset until the host releases the PLL, so
the job port opens only after that.


Engine ports
============

Every functional port of the engine is registered on both sides, and on the
engine side by a flop at the port. Clocks, resets, ``scan_en`` and
``test_mode`` are not registered.

.. list-table:: ``wfa_engine``
   :header-rows: 1
   :widths: 20 7 7 12 10 44

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - south
     - core reset, already synchronized by the top
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring reset, already synchronized by the top
   * - ``load_valid``
     - in
     - 1
     - ``core_clk``
     - south
     - load beat offered
   * - ``load_data``
     - in
     - 128
     - ``core_clk``
     - south
     - load beat
   * - ``load_ready``
     - out
     - 1
     - ``core_clk``
     - south
     - level, high while the engine is idle and takes every load beat
   * - ``org_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - origin beat, no back-pressure
   * - ``org_data``
     - out
     - 16
     - ``core_clk``
     - south
     - four origin nibbles
   * - ``done_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - one-cycle pulse, done word sent
   * - ``done_word``
     - out
     - 64
     - ``core_clk``
     - south
     - done word
   * - ``done_ready``
     - in
     - 1
     - ``core_clk``
     - south
     - level, the top can take a done word
   * - ``bt_free``
     - in
     - 1
     - ``core_clk``
     - south
     - one-cycle pulse, the backtrace store is free
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - flit
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - west
     - flit
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - east
     - flit
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - east
     - flit
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - per chain
     - south
     - chains 0 to 6 on ``core_clk``, 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - per chain
     - south
     - chain outputs

Load bus
--------

The dispatcher sends only well-formed jobs whose end diagonal lies in the
band. A load is a header beat followed by ceil(tlen / 64) target beats and
then ceil(qlen / 64) query beats.

- Beat 0 is bits [127:0] of the job header, with the same fields.
- Base 64b + i of a sequence is in bits [2i+1:2i] of its beat b.
- Beat b carries sequence word 2b in bits [63:0] and word 2b + 1 in bits
  [127:64], 32 bases a word.
- Word n is written to address n / 2 of the even memory (n even) or the odd
  memory (n odd), in all four lanes.

``load_ready`` is a level that is high while the engine is idle, and there
is no handshake for each beat. Every beat offered with ``load_valid`` while
``load_ready`` is high is taken. ``load_ready`` falls in the second cycle
after the last beat of a job is offered, and a beat offered in the cycle
between is not taken, so the top offers exactly the beats of one job and
then waits. ``load_ready`` is low in reset and rises again in the cycle
after the ``done_valid`` pulse of the job.

Origin stream
-------------

The engine sends one beat on ``org_data`` for each word it launches, in
band order, 32 beats a step and steps in order from 0. Word 0 holds k = -64
to -61, and lane l's nibble is in bits [4l+3:4l]. The top takes a beat in
every cycle in which ``org_valid`` is high. Every beat of a job is sent
before its ``done_valid`` pulse, and nothing else is sent on the stream. The
top counts the beats to find the step and word, and clears its count for an
engine when it takes that engine's done word.

The stream always carries whole steps. Because the engine launches steps
until the end becomes visible, a job with status 0 can send up to four steps
past tend, never past step 255. ``bt_writer`` writes them into the store like
the others, which is harmless, because the walker never reads past tend.

Done word
---------

.. list-table:: ``done_word``
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [15:0]
     - tag
     - the job's tag
   * - [19:16]
     - status
     - 0 or 2
   * - [27:20]
     - tend
     - end step, 255 for status 2
   * - [35:28]
     - kend
     - end diagonal, signed
   * - [38:36]
     - dx
     - x / 2
   * - [41:39]
     - doe
     - (o + e) / 2
   * - [44:42]
     - de
     - e / 2
   * - [63:45]
     - 0
     -

The engine registers ``done_ready`` at its port. It sends the done word
with a one-cycle pulse of ``done_valid``, and only while that registered
copy is 1, so the pulse can come in the second cycle after the last cycle
in which ``done_ready`` is high. The top keeps ``done_ready`` low while it
cannot take a done word, and takes the word in the cycle of the pulse. ``done_word`` holds its value
from the pulse until the next job finishes. With ``done_ready`` held high,
the cycle of the pulse is given by the cost rule in ``doc/plan.rst``.

``bt_free``
-----------

The engine keeps a flag that is set at reset and by a ``bt_free`` pulse, and
cleared when step 0 of a job starts. Step 0 waits for the flag. The top
pulses ``bt_free`` when the walker has finished reading that engine's store,
and for a status 2 job when the walker takes its completion.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - several engines send done words in the same cycle
     - Each engine's done word is taken by its own ``bt_writer``. The walker
       serves the completions in arrival order, the lower engine first when
       two arrive in one cycle. The order is free to the host, because every
       result carries its tag and engine.
   * - a job arrives with several engines idle
     - The dispatcher chooses round robin among idle engines. Which engine
       runs a job is free, and the engine field reports it.
   * - result order
     - Completion order, free between jobs. A result that the dispatcher
       answers itself (status 1 and 3) is complete once its header is
       checked, and can come before the job's last data beat is sent.
   * - the walker and a ``bt_writer`` on one backtrace macro
     - Cannot meet. An engine starts step 0 only after ``bt_free``, which
       the top pulses after the walker has finished that engine's store.
   * - read during write on a regfile
     - The read returns the old word. The design does not rely on it,
       because it never reads the slot it writes.
   * - a ring read racing a core update of a counter
     - The read returns the value before or after the update. Either is
       correct.
   * - a job offered during a fabric or core reset
     - Not taken, or dropped with the reset, as given under Resets at the
       ports.
   * - a result pending during a fabric or core reset
     - Dropped, cut short or sent after the reset, as given under Resets at
       the ports.
   * - a ring access to a core register during a core reset
     - Reply with error = 1 and no effect.
   * - a ring access during a ring reset
     - Dropped without a reply. The host times out.
   * - a PLL mult or trim write while the PLL is out of reset
     - Refused with error = 1, and the register is unchanged.
   * - a PLL control write of 1 while jobs run
     - The core is put in reset first, so every job and result in the
       cluster is dropped as in a core reset.
   * - two ring accesses outstanding
     - Not allowed. The host waits for the reply or the timeout. A second
       request while one is outstanding has an undefined order and is
       outside the interface.
   * - two jobs with the same tag
     - The cluster does not check tags. Both jobs are run, and both results
       carry the tag.
