Furth-VP specification
======================

Furth-VP is the vectoring precoder of a 16-line VDSL2 line card. Four
chips form a ring, and each chip serves the four lines of one transceiver
DSP on profile 8b downstream. For every tone a chip multiplies its own four
lines' symbols by its coefficient columns for all 16 victim lines and adds
the products to partial sums that arrive from the upstream chip. A victim's
sum completes at the victim's home chip, which adds the line's own symbol
and returns the precoded symbol to its DSP.

The chip is built flat in IHP SG13G2 with six 2048x64 single-port SRAMs for
coefficients and two 512x32 two-port SRAMs as skew buffers, and runs at
87.5 MHz (11.428 ns). Port and register details that a user sees are in
the interface notes (Furth-VP interface, all sections); this document
covers the function, the schedule, the formats and the physical plan.

Ring and lines
--------------

The ring position ``c`` (0 to 3, register CONFIG) gives the chip its lines
``4c`` to ``4c+3``. The datapath never reads ``c``: coefficients are stored
by block offset, so the register only tells firmware which lines the chip
serves. These lines are its own lines (``j`` = 0 to 3) and
also form victim block ``c``. Victim ``v`` (0 to 3) of block ``b`` is line
``4b+v``. All block arithmetic is modulo 4.

The chip downstream of ``c`` is ``c+1``. The sum for a victim of home
block ``h`` starts at chip ``h+1``, passes ``h+2`` and ``h+3`` and
completes at ``h``.

Tone schedule
-------------

A symbol has 1,536 tones (0 to 1535). The chip works in tone slots. In
slot ``s`` it works on four tones at once, one for each stage of the ring:

======  =====  ============  ===========  =============  ===============================
group   stage  victim block  tone         upstream sum   result
======  =====  ============  ===========  =============  ===============================
g0      1      c-1           s            none           ring out
g1      2      c-2           s-D          ring in        ring out
g2      3      c+1           s-2D         ring in        ring out
g3      4      c             s-3D         ring in        symbol out, own symbol added
======  =====  ============  ===========  =============  ===============================

``D`` is the stage delay in slots (register CONFIG, reset value 6, range 3
to 10). A group is valid in slot ``s`` when its tone lies in 0 to 1535.
A symbol runs slots 0 to ``1535+3D``.

Ring slots
~~~~~~~~~~

The chip sends ring slot ``k`` for each of its slots ``k`` = 0 to
``1535+2D``. Ring slot ``k`` carries the rounded results of g0 (tone
``k``), g1 (tone ``k-D``) and g2 (tone ``k-2D``), four victims each, as 12
beats:

=======  =======  ========
beats    group    victims
=======  =======  ========
0 to 3   g0       0 to 3
4 to 7   g1       0 to 3
8 to 11  g2       0 to 3
=======  =======  ========

The beats of a group that is not valid in that slot carry zero. Every ring
slot that is sent has at least one valid group.

The downstream chip consumes ring slot ``k`` in its own slot ``k+D``: the
upstream's g0, g1 and g2 are its g1, g2 and g3 upstream sums. A chip
consumes one ring slot in each of its slots ``D`` to ``1535+3D``, so the
number sent and the number consumed are both ``1536+2D`` in every symbol,
and the ring store holds no slot across a symbol boundary in steady
operation. Slots ``0`` to ``D-1`` consume nothing.

Precoded outputs
~~~~~~~~~~~~~~~~

Group g3 of slot ``s`` gives the precoded symbols of tone ``s-3D`` for the
four own lines. They are sent for slots ``3D`` to ``1535+3D`` only, so
exactly the 1,536 tones of the symbol leave, in tone order.

Lanes and phases
----------------

A slot is 12 enabled cycles (see Enable). The multiply-accumulate lanes
each hold one victim of one group for a phase of four cycles while the
own-line symbols ``j`` = 0, 1, 2, 3 are broadcast, one a cycle. The
broadcast bus carries two symbols a cycle: the west half and the east
half. The west coefficient column holds the odd block offsets (g0 and g2),
the east column the even ones (g1 and g3), and each column reads at most
one word a cycle.

LANES is the sizing parameter of ``furth_core`` and ``furth_chip`` (6, 7
or 8). The build uses 8 (see Sizes).

LANES = 8 takes two phases and leaves cycles 8 to 11 of every slot idle
for all six banks:

=======  ===========  ===========  ===============  ===============
phase    cycles       lanes 0-3    lanes 4-7        broadcast W, E
=======  ===========  ===========  ===============  ===============
0        0 to 3       g0 v0-v3     g1 v0-v3         s, s-D
1        4 to 7       g2 v0-v3     g3 v0-v3         s-2D, s-3D
=======  ===========  ===========  ===============  ===============

LANES = 6 takes three phases and fills all 12 cycles. Lanes 0 to 3 read
the west column in phases 0 and 1 and the east column in phase 2, so they
have a column select and a broadcast-half select. Lanes 4 and 5 always
read the east column and select their victim by phase:

=======  ===========  ===========  ===========  ===============
phase    cycles       lanes 0-3    lanes 4-5    broadcast W, E
=======  ===========  ===========  ===========  ===============
0        0 to 3       g0 v0-v3     g1 v0-v1     s, s-D
1        4 to 7       g2 v0-v3     g1 v2-v3     s-2D, s-D
2        8 to 11      g3 v0-v3     idle         (unused), s-3D
=======  ===========  ===========  ===========  ===============

LANES = 7 uses the LANES = 6 table and leaves lane 6 idle, since no
schedule of seven lanes fits fewer than three phases with one word per
column a cycle. A lane always sees the east broadcast symbol when it reads
the east column. With LANES = 6 or 7 a bank has idle cycles only when its
column reads another bank, so a coefficient command can wait for the
dropped cycle (see Enable).

Number formats
--------------

All values are two's complement. A complex value is a pair (re, im).

================  ======  ================  ==================================
quantity          bits    scale             range
================  ======  ================  ==================================
symbol            12+12   2^-11             -1 to 1-2^-11
mantissa          7+7     2^-6              -1 to 1-2^-6
exponent          4       unsigned          0 to 15
partial sum       12+12   2^-11             -1 to 1-2^-11
precoded output   14+14   2^-11             -4 to 4-2^-11
================  ======  ================  ==================================

A coefficient is ``m * 2^-e``, a mantissa ``m`` and the shared exponent
``e`` of its word.

Coefficient word
~~~~~~~~~~~~~~~~

One 64-bit word holds the coefficients from one own line ``j`` to the four
victims of one block, for one tone pair (tones ``2p`` and ``2p+1`` use the
same word):

===========  =======================================
bits         field
===========  =======================================
6:0          victim 0 mantissa, re
13:7         victim 0 mantissa, im
27:14        victim 1 (re in 20:14, im in 27:21)
41:28        victim 2
55:42        victim 3
59:56        exponent e
63:60        zero when written; ignored on reads
===========  =======================================

Arithmetic
~~~~~~~~~~

Let ``X_j`` be own line ``j``'s symbol as integers (scale 2^-11) and
``M`` the integer mantissa (scale 2^-6). For one victim and one tone the
chip forms, for each own line ``j``, the exact complex product

    ``P_j.re = X_j.re*M.re - X_j.im*M.im``,
    ``P_j.im = X_j.re*M.im + X_j.im*M.re``

(20 bits, scale 2^-17), shifts it left by ``15-e`` and adds the four
terms. The accumulator ``A = sum_j P_j * 2^(15-e_j)`` is exact at scale
2^-32 and fits 37 bits. The merge then forms, for each of re and im,

    ``S = A + U * 2^21`` (stages 1 to 3), or
    ``S = A + U * 2^21 + X_v * 2^21`` (stage 4),

where ``U`` is the upstream partial sum (zero at stage 1) and ``X_v`` is
the victim's own symbol (victim ``v`` of block ``c`` is own line ``v``).
``S`` is rounded once to scale 2^-11, half to even: ``R = floor(S /
2^21)``, and ``R`` is increased by one when the remainder is above 2^20,
or equal to 2^20 with ``R`` odd. ``R`` then saturates to 12 bits (-2048 to
2047) for a partial sum, or to 14 bits (-8192 to 8191) for a precoded
output. Rounding and saturation happen once a chip and stage, never inside
the accumulation.

Link beats
~~~~~~~~~~

A complex 12+12 partial sum on the ring is one 24-bit beat, ``{im, re}``
(re in bits 11:0). A tone of symbols from the DSP is the 96-bit word
``{line3, line2, line1, line0}``, each line ``{im, re}`` in 24 bits; beat
``b`` (0 to 11) of the tone carries bits ``8b+7`` to ``8b``. A tone of
precoded outputs is the 120-bit word ``{8'b0, line3, line2, line1,
line0}``, each line ``{im, re}`` in 28 bits; beat ``b`` carries bits
``10b+9`` to ``10b``.

Coefficient store
-----------------

Six banks hold the coefficients of the chip's own four lines to all 16
victims: 768 tone pairs x 4 own lines x 4 blocks. The west banks
``u_coef_w0`` to ``w2`` hold blocks ``c-1`` (block bit 0) and ``c+1``
(block bit 1); the east banks ``u_coef_e0`` to ``e2`` hold blocks ``c-2``
(block bit 0) and ``c`` (block bit 1). Bank ``n`` of a column holds tone
pairs ``256n`` to ``256n+255``, and the word address in the bank is
``{p[7:0], j[1:0], block bit}`` for tone pair ``p``. Coefficients are
stored by block offset, so changing ``c`` needs no rewrite.

Read path
~~~~~~~~~

The coefficient path from the address register to the lane accumulator is
five enabled cycles:

=====  ==================================  ====================================
edge   register                            cycle before it
=====  ==================================  ====================================
E0     address register                    address generation
E1     SRAM address latch                  wire to the strip pins
E2     read register at the strip pins     SRAM access
E3     lane coefficient, symbol registers  wire to the spine, bank select
E4     lane product register               complex multiply
E5     lane accumulator                    exponent shift and add
=====  ==================================  ====================================

All registers on this path load only in enabled cycles, and the SRAM
enables are low in a disabled cycle, so a read in flight holds its place
in every register and in the SRAM output.

Writes and reads from SPI
~~~~~~~~~~~~~~~~~~~~~~~~~

A coefficient command (COEF_CMD) writes or reads one word in an idle cycle
of its bank: a cycle in which the pipeline does not read that bank, or a
disabled cycle. With LANES = 8 every bank is idle in cycles 8 to 11 of
each slot. A command that has waited 12 enabled cycles makes the
scheduler drop the enable for one cycle, in which it is carried out.

A write lands in one cycle. Reads of that word before it get the old
value, and reads after it the new one. A command read replaces the bank's
output, so in an idle cycle it takes only one in which the bank holds no
pipeline read that its read register has not yet loaded. With LANES = 6
or 7 the east column can read a bank in every cycle, so such a cycle may
never come. The read is then carried out in the dropped cycle all the
same: the bank's pending word is loaded into its read register there, the
word that register held moves to a spare register that stands in for it
at the next two enabled edges, and the command's word reaches COEF_DATA
after the next enabled cycle. The lanes get every coefficient at the same
edge as without the command. Since both tones of a pair and
all four stages read the same words at different slots, firmware that
wants a tone pair to change between two symbols writes it after the pair's
last use in one symbol (its g3, slot ``2p+1+3D``) and before its first use
in the next (slot ``2p``). The bench does exactly that.

The clear command writes zero to all 2,048 words of the six banks, one
word a cycle in each bank, while no symbol is active. A strobe during a
clear is held and starts its symbol when the clear ends.

Symbol link and store
---------------------

The DSP sends each tone as 12 beats on ``sym_in_data[7:0]`` with a
forwarded clock ``sym_in_clk``, one beat for each rising edge, and
``sym_in_frame`` high on beat 0 of every tone and also on beat 1 of tone 0
of a symbol. Before tone 0 of every symbol it sends three pulses with
frame low (preamble), which release the receiver's reset synchronizer.
The clock has no edges while the DSP holds.

The receiver (``sym_rx``) captures each beat on the rising edge of
``sym_in_clk``. It drops beats until it sees frame high, which is beat 0
of a tone. From beat 1 to 11 it takes every beat; frame high on beat 1
marks tone 0. Frame high on beats 2 to 11 restarts the tone at beat 0, and
frame low where beat 0 is due drops the beat. Four beats pack to one
32-bit word (the first beat in bits 7:0), written to port A of the symbol
store on the falling edge of the pulse that brought the fourth beat. Tone
``n`` (counted mod 256 from the receiver's reset) uses store words
``{n[6:0], w}`` with ``w`` = 0, 1, 2; word 3 is not used. The receiver
counts half tones mod 512 in Gray code. The count steps on the falling
edge that writes a tone's first word (beat 3) and again on the falling
edge of beat 11, so it is odd while a tone is being stored, and half of it
is the number of finished tones. A tone restarted by frame leaves it
odd, so its first word does not step it again. When the finished tone carried the tone-0
mark, the receiver records its tone number and toggles its mark flag.

The core (``sym_store``) synchronizes the count and the mark toggle. At
slot 0 of a symbol the scheduler waits for an unused tone-0 mark that
belongs to the symbol (below), and takes that tone's number as the
symbol's base. When more than one has arrived, the symbol takes the
latest. When the
base is not the previous symbol's base plus 1,536 (mod 256),
STATUS.sym_mark is set. The first symbol after a reset of the core or of
the symbol receiver sets nothing, and neither does the symbol during
which a receiver reset begins. Tone ``t`` of the symbol is store tone
``base+t``.

The record of unused marks and the toggle's synchronizer are reset by
``rst_n`` alone, like the receiver, and so is the strobe's synchronizer,
which the record watches too, so the rule below holds for the strobes
and marks that come while RESET.core holds the core as well. A reset of
the symbol receiver drops every unused mark, and a symbol that takes a
mark uses it up.

One rule holds for every strobe. A mark that arrives in the 8,192
cycles after a strobe belongs to that strobe's symbol. A mark that
arrives later belongs to the next strobe's symbol if it arrives in the
1,600 cycles before that strobe, and to no symbol if it arrives earlier.
The DSP sends tone 0 at most 128 tones (1,536 cycles) ahead of its
strobe, and the rest of the 1,600 cycles covers the synchronizers of the
mark and the strobe. A symbol takes one of its own marks if it can, and
the record drops the others, whatever became of the symbol: it started
and took its base, a clear held its start and RESET.core dropped it, the
strobe came while RESET.core held the core or within five cycles of its
release, RESET.core ended the symbol, or a receiver reset made it lose
its base. Each strobe drops every unused mark that does not belong to
its own symbol. A later symbol therefore never takes an earlier symbol's
mark, whether the DSP sends tone 0 before or after its strobe, and
however late it sends a symbol again.

A symbol takes no mark that arrives later than 8,192 cycles after its
strobe, and waits for one for 8,192 cycles after its start at most (its
strobe, unless a clear held the start). If the mark was lost, the symbol
takes none after that, sets
STATUS.sym_mark (except as the first symbol after a reset) and stays at
slot 0 until the next strobe ends it. A mark that arrives meanwhile
belongs to the next symbol only under the rule above. The limit lies between the latest start at which
a symbol can still finish before the next strobe (about 3,200 cycles
late) and the earliest the DSP can send the next symbol's tone 0, its
lead of at most 128 tones (1,536 cycles) ahead of the next strobe. Without
it, a symbol that lost its mark would take the next symbol's mark, and
every later symbol would do the same and be ended by its strobe.

The symbol store is read only for a tone that has fully arrived: the
scheduler starts slot ``s`` only when the synchronized count shows tone
``s`` complete (for ``s`` up to 1535). Each slot reads the three words of
tones ``s``, ``s-D``, ``s-2D`` and ``s-3D`` that are valid, 12 reads at
most, into staging registers that drive the broadcast.

A tone is free once slot ``t+3D`` has read it, and tone ``t`` is written
over tone ``t-128``, so tone ``t`` may start once slot ``t+3D-128``, the
last slot to read tone ``t-128``, has ended. STATUS.sym_overflow is set when the number of tones
begun (the synchronized half count, rounded up) runs more than 128 ahead
of the oldest tone not yet free, so a tone has begun while the tone 128
before it was still to be read. A DSP that starts each tone ``t`` after
slot ``t+3D-128`` has ended never sets it. The count reaches the core two
to three cycles late, so a tone whose first word is written in the last
cycles of that slot, after the slot has read that word, can go unflagged;
it overwrites nothing still in use. The flag is judged only in a symbol
that has taken its tone-0 mark, and not at all after a reset of the core
or of the symbol receiver until the first symbol after it has taken its
mark.

Ring link and store
-------------------

The ring link has the same form with 24 data pins: ``ring_in_data``,
``ring_in_frame`` and ``ring_in_clk`` from the upstream chip, and
``ring_out_data``, ``ring_out_frame`` and ``ring_out_clk`` to the
downstream one. Frame is high on beat 0 of every ring slot and also on
beat 1 of ring slot 0 of a symbol. Each chip sends three preamble pulses
with frame low before ring slot 0 of every symbol.

The receiver (``ring_rx``) follows the same framing rules. Each beat is
one store word, ``{7'b0, frame, data[23:0]}``, written on the falling edge
of its own pulse at word ``12i+b``, where ``i`` (0 to 41) is the slot's
place in the store. The receiver counts half slots mod 128 in Gray code
and keeps ``i`` beside the count. The Gray count steps on the falling edge
that writes a slot's beat 0 and again on that of beat 11, so it is odd
while a slot is being stored, and half of it is the number of finished
slots. A restarted slot leaves it odd. ``i`` and the binary slot number step on the rising edge after
beat 11 (Receivers). A finished slot that carried the slot-0 mark records count and place
and toggles the mark flag.

The core (``ring_store``) reads the beats of ring slot ``s-D`` for slot
``s``, one beat a cycle, only after the scheduler has seen the slot
complete at the start of slot ``s``. The reads trail the slot start by a
fixed number of enabled cycles, so the read side keeps the place of each
checked slot until its reads are done. At slot ``D`` of a symbol the
scheduler waits for an unused slot-0 mark and moves its read pointer to
the marked slot. When more than one unused mark has arrived, it takes the
latest. A move other than to the next unread slot sets STATUS.ring_mark,
except in the first symbol after a reset of the core or of the ring
receiver and in the symbol during which a ring receiver reset begins, as
for sym_mark. The mark record is reset by ``rst_n`` alone, as on the
symbol link, and a reset of the ring receiver drops every unused mark. A slot-0 mark
that is still unused at the synchronized strobe is dropped then. It
belongs to a symbol that never reached slot ``D``, because the upstream
chip sends slot 0 only after the same strobe, and at small ``D`` it could
otherwise realign the new symbol before that symbol's own mark arrives.
STATUS.ring_overflow is set when the number of slots begun (the
synchronized half count, rounded up) runs more than 42 ahead of the
oldest ring slot still in use. That is the slot under the read pointer,
or, in cycles 0 to 3 after a consuming slot, the slot whose beats 8 to 11
are still being read. A ring slot ``k`` has then begun before ring slot
``k-42`` was read out. An upstream chip that starts each ring slot ``k``
after this chip has read the last beats of ring slot ``k-42`` (in cycle 3
of its slot ``k-41+D``) never sets it. A slot begun up to three cycles
before that can go unflagged, because the count reaches the core that
late; its beats reach the places in use only after they are read. The
flag is not judged after a reset of the core or of the ring receiver
until the first symbol after it has taken its slot-0 mark.

Transmitters
------------

``ring_tx`` launches one beat in each enabled cycle in which it has a beat,
on the rising edge of ``clk``. The forwarded clock ``ring_out_clk`` is
``clk`` through a clock gate that is enabled in the cycle after each
launch, so its rising edge comes one period after the launch, when the
beat has been on the pins for a whole period. A disabled cycle launches
nothing and gives no edge. ``sym_tx`` works the same way on
``sym_out_data[9:0]``, ``sym_out_frame`` and ``sym_out_clk``. Each
transmitter sends its three preamble beats (data zero, frame low) in the
first three enabled cycles after the strobe that starts a symbol.

Output stage
~~~~~~~~~~~~

Both links end in the same output stage. Each data and frame output leaves
from its register, through the stagger's delay cells and one
``sg13g2_buf_8`` beside the register, which drives the wire to the pad's
input (``c2p``). The forwarded clock leaves from the transmitter's clock
gate (``u_clock_gate``) through a buffer of the same kind, so that every
pad of a link sees the same input slew. Register, buffers and gate are
placed before the
first global placement in the free rows nearest their pad, found from the
pad's ``c2p`` pin, and stay there (floorplan notes, Output stage).

- On the south edge the band runs in front of every symbol output pad, so
  each register stands about 115 um from its pad's pin.
- On the east edge the east banks stand flush with the core's edge, and
  the only rows that reach it are the east ends of the band and of the
  channel. Each ring register takes the nearer of the two, up to about
  870 um of wire from its pad's pin, which the buffer drives.

The registers are clocked through the transmitter's launch gate
(``u_launch_gate``) and the forwarded clock through its clock gate. Both
gates hang on the ``clk`` tree, which the tree builder balances to
0.15 ns of skew, so each output and its forwarded clock leave the tree
within that bound of each other, apart from the gate's own delay into the
pad's pin. In release 1.1's layout the tree reached the ring registers
1.14 ns after the clock pin at the fast corner and 2.43 ns after it at the
slow one, and the clock gate's output 0.3 and 0.6 ns later. The layout
notes give this branch's insertion delay for each release.

Every output, data and clocks alike, uses ``sg13g2_IOPadOut16mA``. The
4 mA pad's edge into 10 pF takes 14 ns at the slow corner, longer than the
period, and the 30 mA pad draws about twice the current with no gain in
delay, so its edges would only add to the switching noise. With one pad
cell for data and clock, most of the pad's delay is common to both and
cancels at the pins.

Stagger
~~~~~~~

A link's data and frame outputs leave in groups after its forwarded clock.
The routed repair adds delay cells between each register and its buffer
until the data reach the pad's ``c2p`` at their group's time after the
forwarded clock's edge there at the fast corner, to 0.03 ns, counted from
the early data to the late clock. In each round the repair adds the kit's
longest delay cell (``sg13g2_dlygate4sd3_1``, about 0.24 ns at the fast
corner in front of a pad buffer) as often as it fits in what is missing,
or else one of the longest that fits once (``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_1``, about 0.14, 0.10 and 0.05 ns).
Release 1.2 made the last steps of ``sg13g2_buf_1`` alone, up to seven in
a row. The delay cells grow about 2.3 times from the fast corner to the
slow one, more than the clock path, so an output also takes no cell that
would put its slow corner offset past its link's ceiling (2.9 ns on the
ring). On trial t10, without it, the ring's last group reached 3.14 to
3.19 ns at the slow corner and kept only +0.110 ns of setup; on trial t11
the ceiling held the last group at 1.26 to 1.28 ns at the fast corner and
left +0.539 ns. The groups take the outputs in turn along the edge: the
``k``-th data or frame output from the south (east edge) or the west
(south edge), counted from 0 and skipping the clock and the supply pads,
goes into group ``k`` modulo the number of groups. So each group's current
spreads over the edge's supply pads.

====  ========================  =========================  =======
link  groups at the fast        outputs a group            budget
      corner (ns)                                          (ns)
====  ========================  =========================  =======
ring  0.70, 1.36                13, 12                     6.2
sym   0.80, 1.40, 2.00          4, 4, 3                    4.0
====  ========================  =========================  =======

Each link's groups count from its own forwarded clock. Up to release 1.3
both clocks left the tree together (0.62 and 1.36 ns on the ring, 0.99,
1.485 and 1.98 ns on the symbol link). Since release 1.4 the ring's clock
passes its shaper (Receivers, Clock's low half) and reaches its pad's
``c2p`` 0.37 ns after ``sym_out_clk`` at the fast corner, so the old
times put the ring's first group on the symbol link's first: on the
layout of commit ff01fa3 the south quiet line reached 0.526 V at the
lightest load. The times above interleave the groups again in common
time, symbol 0.43, ring 0.70, symbol 1.03, ring 1.36 and symbol 1.63 ns
after ``ring_out_clk``, with the ring's groups 0.66 ns apart; on the same
layout's arrivals moved to these times (``scripts/ssn_plan.py``) the
quiet lines reached 0.402 V east and 0.382 V south (release 1.4 run
record). The symbol link's first group, 0.19 ns earlier than before, takes
its hold from the +0.54 ns that the symbol outputs had on that layout.

A group's current pulse lasts about as long as the pad's output edge, 0.5
to 0.7 ns into the lightest loads at the fast corner. The ring's two groups
stood 0.74 ns apart up to release 1.3 and 0.66 ns since, so the first
group's pulse has about ended before the second's begins. Groups closer than that overlap and add: in a study on
release 1.1's layout (fast corner, 3 pF, 6.5 nH bonds), four ring groups
0.233 ns apart between 0.7 and 1.4 ns left the quiet line at 0.494 to
0.533 V, and two groups at the ends of the same span 0.417 to 0.439 V,
against 0.453 V. The symbol link's groups fall between and after the
ring's, because both links return their current through the I/O supply
pads at the south-east corner: on the trial layout with the board's
series resistors (below), symbol groups at the ring's times left the
south quiet line at 0.506 V at its lightest load and 6.5 nH, and groups
at 0.99, 1.485 and 1.98 ns 0.379 V (``runs/release_1_2.rst``).

Series resistors
~~~~~~~~~~~~~~~~

Every output of both links, the forwarded clocks included, must have a
33 ohm resistor in series at the chip's pin on the card (integration
notes, Board loads). With the pad's own output resistance it makes the
source about as strong as the 50 ohm trace, so the pad launches about half
the swing into the trace, the trace is terminated at its source, and the
pad's current edge into the trace is about half as steep. The switching
check models it between each signal's bond and its trace. Without it the
check fails at 6.5 nH bonds on both edges at every load on the trial
layout (0.444 to 0.521 V at the fast corner with the groups above), and
with it passes.

The first group is set by hold. The pad rises more slowly than it falls,
so falling data run ahead of the rising forwarded clock through the pads:
at the fast corner into 10 pF the pad falls in 1.50 ns and rises in
1.84 ns (kit Liberty, input slew 0.1 ns). With 5% on-chip variation and
the 0.05 ns hold uncertainty, the data must reach ``c2p`` at least
``1.05 x 1.84 - 0.95 x 1.50 + 0.05 = 0.56`` ns after the clock (0.47 ns
at the ring's lightest load of 4 pF). On the second trial layout of this
release a first group at 0.7 ns kept +0.21 ns of hold at sign-off, so
0.62 ns keeps about 0.13 ns. This holds only where data and clock pads
see the same input slew and the same load, which is why the forwarded
clock gets a pad buffer like the data, and why the card must match a
link's loads (integration notes, Board loads).

The last group is set by setup. Sign-off derates the slow corner's data
path late and the forwarded clock's path early, stagger cells included,
and the data's ``c2p`` time after the clock's grows 2.34 times from the
fast corner to the slow one. On the trial layouts a ring output at 1.4 ns
kept +0.28 ns of setup at sign-off's slow corner, and a symbol output at
2.09 ns +0.18 ns. So the last groups stand at 1.36 and 1.98 ns, for
+0.3 ns at least. The window between the two bounds is 0.74 ns on the
ring and 1.36 ns on the symbol link at the fast corner. The stagger's
cells are placed and routed after they are measured, and a chain that the
legaliser spreads comes out later at the slow corner, so the layout checks
each output's setup on the routed wires and shortens a stagger cell where
a ring output would keep less than about +0.26 ns (layout notes, Second
setup repair).

Receivers
---------

Each link receiver takes its beats on the rising edge of its forwarded
clock and writes them to its store on the falling edge of the same pulse
(Symbol link and store, Ring link and store). Data, frame and clock enter
on ``sg13g2_IOPadIn``. Release 1.4 gave ``ring_rx`` and ``sym_rx`` one
structure:

- Port registers (``pin_frame``, ``pin_data``) take every data and frame
  pin on the rising edge, with nothing in front of them. ``pin_frame``
  clears with the domain's reset, so no write starts while the domain is
  held.
- The framing logic works on the port registers in the high half of the
  same pulse. It finds the beat's index, whether it is taken, the mark and
  the unit's end, and drives the store's port A (enable, address and data)
  directly. Port A writes on the falling edge, so a slot's or tone's last
  beat is written within its own pulse, and the sender may stop the clock
  right after it.
- The rising-edge state (beat count, mark seen, unit number, store place)
  steps on the next rising edge, which after a unit's last beat is the
  next unit's first.
- The Gray count and the mark (toggle, held count and, on the ring, held
  place) are falling-edge registers. The count steps on the falling edge
  that writes a unit's first word and on that of its last beat, the mark
  on the latter, each on the edge that writes the word. They take their inputs
  from rising-edge registers in the high half, and only the core's
  synchronizers read them.
- No path runs from a falling-edge register to a rising-edge one in either
  domain. The clock's low half carries no data path; the high half carries
  the store inputs and the count and mark.

At the pins nothing changes: a beat is written on the falling edge of its
pulse and a unit is counted as finished on the falling edge of its last
beat, and the locked testbench passes unchanged. The symbol
receiver keeps the first three beats of a word in ``word_low`` and takes
the fourth from the port registers. The ring receiver keeps the slot's
first store word beside its place, so the address is one addition.

Because the count steps on the edge that writes the unit's last word, the
core can never see a count before its words. It reads a unit only after
the count has passed its two synchronizer stages, one ``clk`` period and
more after the write, far beyond the store's write cycle. A mark's held
count and place have been stable since the same edge, and the core takes
them two stages after the toggle; their delay is bounded to one ``clk``
period (constraints notes, Timing exceptions).

Input pad
~~~~~~~~~

By the kit's Liberty, at the slow corner, the pad's rising delay stays at
0.17 ns for any edge, while its falling delay grows from 0.74 ns at a
0.12 ns edge to 2.45 ns at 3.5 ns (10 to 90%), where the tables end. In
SPICE (``make pad-delay``, verification notes, Input pad delay) ``p2c``
rises while the pad is still near 1.1 V, before the input's 50% point, so
the rising delay falls as the edge slows: -0.77 ns at a 4.6 ns edge at the
slow corner and -1.37 ns at the fast one. A measured falling edge, whose
tail below 10% is slower than a ramp's, adds 0.65 ns to the ramp's falling
delay. The same delays came out of the pad with its antenna diodes free of
transit time and a gmin of 1 nS, so they are the pad model's.

Release 1.4's constraints carry these changes and the senders' duty
cycles at each corner (constraints notes, Link inputs with the pad as
simulated), so sign-off's own slack sees the pad as simulated. The ring
inputs' late input delay at the slow corner becomes 7.34 ns against the
interface's 5.7 ns: 0.92 ns for the clock's early rising edge and 0.73 ns
for the data's late falling one.

Clock's low half
~~~~~~~~~~~~~~~~

The pad's asymmetry and the sender's duty cycle both shorten the clock's
low half at the receiver. At the slow corner the ring clock's slowest
falling edge (4.5 ns) reaches ``p2c`` 2.9 ns after its rising edge by the
Liberty and about 1.7 ns more in SPICE. Release 1.3's forwarded clock was
high for up to 1.43 ns more than half a period at its pin (its own timing
into 10 pF with sign-off's derates), and ``clk``'s own duty cycle of 48 to
52% (interface notes, Pins) passes through as well. With all of it the
ring domain has no low half left at the slow corner into 10 pF: on trial
u3 the ring store's port A clock, which needs 0.4 ns of high time (the
receiver's low half), missed by 0.69 ns and the registers' minimum pulse
width by about 0.4 ns. No data path uses the low half, but the store and
the registers do.

Release 1.4 gives it back at both ends of the link:

- The sender shortens its forwarded ring clock's high time. Behind the
  forwarded-clock gate, ``u_ring_out_shape`` (``furth_clock_shape``) chains
  pairs of ``sg13g2_nand4_1`` and ``sg13g2_nor4_1`` with their spare inputs
  tied inactive. A rising edge takes the NAND4's slow fall through its
  series NMOS and the NOR4's slow rise through its series PMOS, a falling
  edge both fast transitions, so each pair delays the rising edge about
  0.45 ns more than the falling one at the slow corner.
- The shaper delays the forwarded clock's rising edge, and the output
  stagger, which times each ring output after that edge at the fast
  corner, would put the same delay on every ring output, more of it at the
  slow corner. The forwarded-clock gate therefore takes ``clk`` from
  ``RING_FORWARD_LEVELS`` tree buffers higher up (layout notes, Clock
  trees), so that its edge leaves about as early as before.
- The receiver's store clock comes from an ``sg13g2_nand4_1`` with tied
  inputs (``furth_store_clock``) in place of an inverter. Its slow falling
  output, at the ring clock's rising edge, lengthens the store clock's high
  time, which the store's port A needs, by about 0.2 ns at the slow corner;
  its rising output, the write edge, stays fast.
- The ring receiver sums the next beat's store address a pulse ahead, so
  the store side needs only a multiplexer in the high half, which the
  shorter high time at the receiver's pin now asks for.

The ring's duty cycle at the sender's pin is measured on the layout by
``make forward-duty`` (``scripts/forward_duty.tcl``), which also holds it
to the range that the constraints carry (constraints notes, Link inputs
with the pad as simulated). The release layout's figures are in its run
record.

The symbol link keeps about 2 ns of low half at the slow corner with the
DSP's duty cycle of 45 to 55% (interface notes, Pins) and its slowest
3.4 ns edges, and the DSP's receivers are its own, so ``sym_out_clk`` has
no shaper.

Edges at the pins
~~~~~~~~~~~~~~~~~

The ring inputs come from the upstream chip's output stage, this design's
(Transmitters). Their edges at the pin are measured in the switching
check's own circuit, with the pad, the 33 ohm resistor, the trace and the
1 pF pin, at the fast corner into the lightest load (4 pF) and at the slow
corner into the heaviest (10 pF), 6.5 nH bonds, every output switching
(the release 1.3 run record, Edges at the pins). At the slow corner into
10 pF they take up to 4.4 ns rising and 4.0 ns falling on data and 4.6 ns
rising on ``ring_in_clk``, beyond the 3.5 ns where the pad's tables end.
The board load of up to 10 pF is the customer's requirement, so the ring
inputs are timed with them. The timer extrapolates the pad's tables beyond
their end, ``make pad-delay`` holds its falling delay to that
extrapolation, and the ring input pads' outside pins are listed for
sign-off's electrical check with that reason. The constraints give rising
and falling edges one value, the slowest falling one, because the
constraints that the timer writes back keep no separate rise and fall
transitions. Release 1.3's run measured ``ring_in_clk``'s slowest rising
edge at 3.364 ns (20 to 80%), and release 1.4 takes 3.37 ns for it.

The symbol inputs come from the DSP, whose pads the project does not know.
The card must deliver edges of 0.3 to 3.4 ns at the pins, within the
pad's tables, and a duty cycle of 45 to 55%. The interface notes (Pins)
give every input's edges and their sources.

Capture clock and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 delayed the whole ring domain by 0.9 ns of delay cells ahead
of the ring clock mux, to win setup against hold cells that shift mode had
sized. In release 1.4 shift mode no longer times the functional inputs
(constraints notes, Timing exceptions), so functional hold at the fast
corner alone sizes the hold cells on the link inputs. A capture delay then
buys nothing: every 0.1 ns of it at the fast corner asks for 0.1 ns more
of hold cells there, and the slow corner takes the cells at about 3.1
times their fast delay (``sg13g2_dlygate4sd3_1``) but the clock branch at
about 2.3 times, so each 0.1 ns of branch at the fast corner costs about
0.08 ns of setup at the slow one. Release 1.4 sets ``RING_CAPTURE_DELAY``
to 0 and keeps the branch from the clock pad through the clock mux and the
tree as short as the tree builds it. The same holds for the symbol link,
which never had a capture delay. The budget is below (Budgets, Input
paths).

The port registers stay where placement puts them, behind the west and
south pads. Their clock comes from the same tree as the rest of the
domain. Release 1.3's tree script delayed them by up to eight rounds of
buffers towards the domain's mean arrival, which the falling half's late
edge lifts; release 1.4 adds none (``PORT_REGISTER_ROUNDS`` 0), so both
links' port registers stand before their domain's mean and are listed for
sign-off's clock check with that reason. ``make port-clocks`` holds them
within 0.5 ns of their own mean. In shift the mux's other input brings
``clk``, which the functional branch does not see.

Budgets
-------

Output paths
~~~~~~~~~~~~

One output path, from the ``clk`` pin to the data pin, against its
forwarded clock's path to its pin. Cell figures are the kit's Liberty,
tree figures the trial layouts; ``d`` is the data's ``c2p`` time after
the clock's.

=============================================  =========  =========  =========  =========
item                                           ring slow  ring fast  sym slow   sym fast
=============================================  =========  =========  =========  =========
``clk`` pin to output register                 2.7        1.2        2.7        1.2
register, clock to output                      0.40       0.19       0.40       0.19
buffer into the wire and pad pin               0.30       0.15       0.30       0.15
wire to the pad                                0.10       0.04       0.02       0.01
stagger cells, first to last group             1.1-2.8    0.5-1.2    2.0-4.3    0.85-1.85
data ``c2p`` after the clock's (``d``)         1.45-3.2   0.62-1.36  2.3-4.6    0.99-1.98
``d`` needed for hold, 10 pF                   n/a        0.56       n/a        0.56
pad rise, lightest load (4 or 2 pF)            3.23       1.36       2.83       1.17
pad rise, 10 pF                                4.27       1.84       4.27       1.84
pad fall, lightest load (4 or 2 pF)            3.09       1.06       2.75       0.90
pad fall, 10 pF                                4.05       1.50       4.05       1.50
=============================================  =========  =========  =========  =========

The forwarded clock's own path (``clk`` pin, tree, clock gate and its
buffer) reaches its ``c2p`` pin about as late as the data's register
clock plus the register and buffer, so the first group's time is mostly
stagger. A lighter load shortens the data's and the clock's pad alike, so
the window at the pins moves little with the load as long as both see the
same load. The pinout gives each output's window against its forwarded
clock at the link's lightest load and at 10 pF.

Input paths
~~~~~~~~~~~

The worst path from each link's data pins to its port register, from the
sender's launch edge against the next rising edge of the forwarded clock at
its pin for setup and the same edge for hold, with the pad as simulated
(constraints notes, Link inputs with the pad as simulated). The figures are
the plan's, from the kit's Liberty with sign-off's derates and release
1.3's clock tree; the release layout's own are in its run record. The pad
changes are in the input delay, so the pads below are the Liberty's: the
slowest falling edge for setup, the fastest rising edge for hold.

=============================================  =========  =========  =========  =========
item                                           ring slow  ring fast  sym slow   sym fast
                                               (setup)    (hold)     (setup)    (hold)
=============================================  =========  =========  =========  =========
input delay with the pad's changes (max, min)  7.34       0.00       4.70       0.00
input pad (falling 4.0 or 3.4 ns, rising)      2.92       0.07       2.70       0.08
wire and buffers to the port register          0.30       0.05       0.30       0.05
hold delay cells                               1.70       0.62       1.70       0.62
logic                                          0.00       0.00       0.00       0.00
data at the register                           12.26      0.74       9.40       0.75
clock pin to register (pad, mux, tree)         1.50       0.65       1.50       0.65
capture delay                                  0.00       0.00       n/a        n/a
uncertainty                                    0.35       0.05       0.35       0.05
register setup, hold                           0.32       -0.10      0.32       -0.10
slack                                          +0.00      +0.14      +2.86      +0.15
=============================================  =========  =========  =========  =========

Setup takes the data at the register against one period plus the clock,
less uncertainty and setup time; hold takes it against the clock plus
uncertainty and hold time. The hold cells come from functional hold at the
fast corner alone, with the flow's margin of 0.1 ns (0.3 ns on the
symbol link's inputs, for a data edge slower than its clock), and cost the slow
corner their fast delay times 2.3 (buffers) to 3.1 (``dlygate4sd3``), so
the ring's setup depends on which the repair takes, and every 0.1 ns that
the port registers' clock lies after their data at the fast corner costs
about 0.1 to 0.3 ns of it. The ring's setup is the tight figure: the
interface's 5.7 ns window and the pad as simulated leave 4.1 ns of the
period for the pad's slow falling edge, the wire and the register. We
therefore keep the port registers' clock as early as the tree makes it:
no capture delay, and no balancing buffers in front of the port registers
(layout notes, Clock trees). The release layout's figures decide: on
commit 0d0eecc's layout sign-off gives the ring inputs +0.148 ns of setup
at the slow corner and +0.027 ns of hold at the fast one, and the symbol
inputs +1.582 and +0.234 ns, so the ring misses the +0.3 ns setup target
(release 1.7 run record).

Enable
------

The tone-slot enable ``en_q`` is one register. A cycle in which it is high
is an enabled cycle. In the cycle after it falls, every lane, staging and
merge register is held through its clock gate, the SRAM read enables are
low, and neither transmitter launches a beat. Slot and cycle counters
advance only in enabled cycles.

The scheduler clears ``en_q`` for the next cycle when:

- the next cycle starts slot ``s`` (``s`` up to 1535) and tone ``s`` has
  not arrived, or it is slot 0 and no unused tone-0 mark has arrived;
- the next cycle starts slot ``s`` (``D`` up to ``1535+3D``) and ring slot
  ``s-D`` has not arrived, or it is slot ``D`` and no unused slot-0 mark
  has arrived;
- the next cycle is one of the three at the start of slot ``D`` in which
  the ring store takes the slot-0 mark, in every symbol and however long
  before the mark arrived, because the store takes the mark only in the
  first cycle of slot ``D`` and shows the slot as ready two cycles later;
- a coefficient command has waited 12 enabled cycles (one cycle);
- no symbol is active and the pipeline has drained.

After slot ``1535+3D`` the pipeline drains with the enable high and no
SRAM reads until the last ring beat and precoded output have left.

Symbol start
~~~~~~~~~~~~

``symbol_start`` is a strobe from the board, asynchronous to ``clk``, high
for at least two ``clk`` periods once every 250 us. Its synchronized
rising edge starts a symbol at slot 0. CONFIG (``c`` and ``D``) is sampled
at that point and holds for the symbol. A strobe that comes before the
previous symbol has drained ends that symbol: the slots not yet started
and the beats not yet launched are dropped, STATUS.overrun is set, and
the new symbol starts. The stores keep their contents, and the marks
realign both read pointers.

At ``D`` = 6 a symbol takes ``(1536+18)*12 = 18,648`` enabled cycles plus
the drain, about 18,660 of the 21,875 cycles in 250 us. The remaining
3,200 cycles absorb holds.

Store sizes and the longest DSP pause
-------------------------------------

The ring has no back-pressure. When one chip stalls, the three others run
on by up to ``D``, ``2D`` and ``3D`` slots before they stall for lack of
ring slots, and the stalled chip's ring store must take what the others
sent meanwhile, about ``4D`` slots. The 42-slot store gives ``D`` at most
10. Ring slot ``k`` may start once the chip has read the last beats of
ring slot ``k-42`` (in cycle 3 of its slot ``k-41+D``), so the slot being
received and the slot whose last beats are still being read count among
the 42. A ring slot needs four hops of about 2.5 slots (the pipeline, the
link, the receiver's synchronizer and the store) to come round, so ``D``
below 3 stalls every slot.

The symbol store must hold tone ``s-3D`` while tone ``s`` and the DSP's
lead arrive. A DSP that pauses stalls its own chip and, within ``3D``
slots, the whole ring, while the other DSPs keep sending. The store's 128
places count the tone being received: tone ``t`` may start once slot
``t+3D-128``, the last slot to read tone ``t-128``, has ended. With a lead
of ``L`` tones (the DSP starts tone ``s+L`` when slot ``s`` starts), the
longest pause that no other store overflows is ``P =
128 - (3D+1) - L`` tones. For a lead of two tones:

=====  ======================
D      longest pause (tones)
=====  ======================
3      116
6      107
10     95
=====  ======================

A longer pause sets STATUS.sym_overflow in the other chips and corrupts
their outputs until the next symbol.

Clocks, resets and test
-----------------------

=============  ================================  ==========  ==============================
clock          source                            period      domain
=============  ================================  ==========  ==============================
clk            pad                               11.428 ns   core, stores' read ports, SPI
                                                             registers
ring_in_clk    pad, forwarded by the upstream    11.428 ns   ring_rx, ring store port A
sym_in_clk     pad, forwarded by the DSP         11.428 ns   sym_rx, symbol store port A
spi_sclk       pad                               50 ns min.  SPI shift logic
ring_out_clk   clk through a clock gate          11.428 ns   generated on the output pad
sym_out_clk    clk through a clock gate          11.428 ns   generated on the output pad
=============  ================================  ==========  ==============================

The input clocks are asynchronous to ``clk`` and to each other. Crossings
are the two Gray counts and the two mark toggles with their recorded
positions (the position is stable for a whole symbol around the toggle
and is taken only after the toggle is synchronized), the symbol_start
synchronizer, the SPI toggle handshake and the reset synchronizers. Every
synchronizer has two stages.

Resets
~~~~~~

``rst_n`` resets every domain through its own synchronizer (asserted at
once, released after two edges of the domain's clock). RESET in the SPI
register file holds one domain at a time:

=============  ==========================================================
RESET bit      effect
=============  ==========================================================
core           Scheduler, stores' read sides, lanes, merge and
               transmitters in ``clk`` are held. The register file,
               STATUS and the receivers are not. A symbol in flight ends
               with no further beats, and coefficient commands are
               refused (STATUS.coef_refused). A clear in progress ends,
               and the words that it has not reached keep their
               contents. A command not yet carried out is dropped.
               Marks that arrive meanwhile are kept or dropped by the
               rule for every strobe (Symbol link and store), the
               strobes of the held core included. After release the next
               strobe starts a symbol, which realigns at its own marks.
ring receiver  ``ring_rx`` is held through its synchronizer and drops
               every beat, and the ring store's read side is emptied
               with it. The current symbol stalls at its next ring slot
               and is ended by the next strobe (STATUS.overrun). The
               receiver starts again at the first frame after its
               synchronizer has released, which needs two pulses.
sym receiver   The same for ``sym_rx`` and the symbol store: the
               current symbol stalls at its next tone, and a symbol
               that needs no further tone (slots 1536 to ``1535+3D``)
               finishes.
=============  ==========================================================

``spi_cs_n`` high holds the SPI shift logic in reset, so the first bit of
a transaction is never spent releasing a synchronizer. Its register file
lives in ``clk`` and is reset by ``rst_n`` alone.

Each chip drives its own MISO line to the SPI master, point to point, so
``spi_miso`` leaves through ``sg13g2_IOPadOut16mA`` like every other output
and is driven at all times. It carries the top bit of the SPI transmit
register, which loads a register's value at the start of each read word
and shifts zeros in behind it. The receive register, which takes
``spi_mosi``, is a separate one. In functional mode the transmit register
is cleared with the rest of the SPI shift logic while ``spi_cs_n`` is high
or while the ``clk`` domain's reset is asserted (from ``rst_n`` falling
until two ``clk`` edges after it rises). The pin is therefore low between
transactions, during reset, and within a transaction except in the words
of a read. A reset that ends while ``spi_cs_n`` is low leaves that
transaction's bit count wrong, so the master raises ``spi_cs_n`` before it
uses SPI after a reset.

Release 1.0 shared one MISO line between the four chips on a three-state
pad. Sign-off's electrical report on that release showed the pad at
10.25 pF (the board's 10 pF and its own 0.25 pF), and the kit characterizes
no enable-capable pad beyond 10 pF, so the shared line could not meet the
board load. Release 1.1 removes the enable and its gates.

Test
~~~~

There are two modes, func and shift. With ``test_mode`` high, clock muxes
put ``clk`` on the ``ring_in_clk``, ``sym_in_clk`` and ``spi_sclk``
domains, the reset synchronizers pass ``rst_n`` straight through, and the
RESET bits reset nothing, so that a pattern shifting through a RESET bit
or a synchronizer stage never clears a chain. The SPI shift logic then
takes its reset from ``rst_n`` instead of ``spi_cs_n``, so that every
asynchronous reset is driven from one pin; with ``test_mode`` high and
``rst_n`` released it shifts ``spi_mosi`` on every ``clk`` edge, and
firmware resets the chip after leaving test mode. ``spi_miso`` stays
driven in test mode and shows the top bit of the SPI transmit register,
which is a scan flip-flop, as scan shifts or captures it. In shift it is
timed against ``clk`` like ``scan_out``. Every flip-flop is a scan
flip-flop. Four chains are stitched by location after the first global
placement, with a lockup latch where a chain changes clock domain, and
none ends on the first stage of a synchronizer. Clock gates are
``sg13g2_slgcp_1`` with the test enable on ``scan_en``. Scan shift runs at
25 MHz. The scan ports stand in the RTL with the chain outputs tied low
until stitching.

Sizes
-----

The first synthesis (see the runs table) counted the cells of each unit
and set LANES. The memories take 3.25 mm2. With the standard-cell area
after repair ``A``, the core is ``A/0.56 + 3.25`` mm2, square. For ``A`` =
0.74 mm2 that is 4.57 mm2, about 2,140 um on a side.

The kit's pad row stands 140 um inside the die edge (70 um of bond pad
and 70 um of seal-ring offset) and the pads are 180 um deep. With a 40 um
gap between the pads and the core the die is about ``2140 + 2*(140+180+40)
= 2860`` um, rounded up to 2,880 um, and each edge takes 28 pads of 80 um
between its corners. The chip has 91 signal pads and 21 supply pads, 112
in all: two supply pads on the west and on the east edge, six on the
south and eleven on the north.

Supply pads
~~~~~~~~~~~

The supply pads follow the current they carry. The core draws about 15 mA
on the workload (17.5 mW of the 50 mW that sign-off's power check gave
for the layout of 100b3ca; the rest is the output pads). The 25 ring data
and frame outputs on the east edge, with the 12 symbol outputs on the
south, can switch at one ``clk`` edge into the board's 10 pF. The I/O
rails run round the whole die, but by our estimate from their geometry a
millimetre of rail has about 0.8 nH, so the bonds near the east edge
carry most of that current. The I/O supply pads therefore gather next to
the two east corners, and IOVSS outnumbers IOVDD, because falling data
lifts the quiet outputs' low level through IOVSS (Furth-VP east-edge
switching notes).

======  ===========================  =====================================
edge    supply pads                  slots (0 at the south or west corner)
======  ===========================  =====================================
west    VDD, VSS                     7, 8
east    IOVSS, IOVSS                 9, 18
south   IOVDD, IOVSS                 11, 16 (amid the symbol outputs)
        IOVSS, IOVDD, IOVSS, IOVSS   24 to 27, next to the south-east corner
north   VDD, VSS                     12, 13
        IOVSS, IOVDD, IOVSS, IOVDD,  19 to 27, the last next to the
        IOVSS, IOVSS, IOVDD, IOVSS,  north-east corner
        IOVSS
======  ===========================  =====================================

That is 4 core supply pads (2 VDD, 2 VSS, as two adjacent pairs), 5 IOVDD
and 12 IOVSS pads. The signal pads keep their order on each edge and
fill the other slots. The core supply pads must hold the static drop and
the grid's DC current limits (Power grid).

Release 1.2 keeps these pads and their slots, and the outline with them.
It meets the switching criterion at every board load from each link's
lightest up to 10 pF by the stagger and the card's series resistors
(Transmitters), not by more supply pads, for which the ring has no free
slot. The switching check
covers both output edges in SPICE with the kit's pad netlists and the
rails' estimated inductance:

- the east edge, with a quiet line beside ``ring_out_clk`` and
  ``ring_out_clk`` itself as a victim;
- the south edge, with a quiet line beside ``sym_out_clk`` and
  ``sym_out_clk`` itself as a victim;
- at the fast and typical corners, at each link's lightest load, at 5 pF
  and at 10 pF, each with 5 nH and with 6.5 nH bonds.

The check, its model and its assumptions are in the switching notes.

Floorplan
---------

Two columns of three coefficient banks stand against the core's west and
east edges. Each bank is 784.48 um wide and 626.7 um high, so the columns
leave a spine of about 570 um. From the south each column has a band of
about 130 um, a bank facing down into the band (R0), a bank back to back
with it facing up (MX), a channel of about 120 um, and the top bank facing
down into the channel, flush with the north edge. The banks' pins are on
their bottom edge, so every bank faces free area.

The free area is one piece: the south band, the spine and the two
channels. The spine holds the lanes (0 to 3 west, 4 to 7 east), the merge,
the scheduler and the staging registers. The band holds the symbol link
logic, and the channels hold the read registers, the address registers and
the SRAMs' hold buffers. The symbol store stands upright (R90) at the
south end of the spine and the ring store at its north end, with their
pins toward the lanes.

Ring in enters on the west edge and crosses the west column on Metal5 or
through the west channel and band. Ring out leaves on the east edge in the
same way. The symbol link is on the south edge and clock, strobe, SPI and
test pins are on the north edge.

Standard-cell utilization is the cell area over the core less the macros,
56% in all. With the banks taking most of the width, the spine and band
run near 59% and the channels near 45%.

The read register of every bank stands within a few tens of microns of its
``A_DOUT`` pins, which may carry 64 fF at most. The read path leaves about
1.3 ns after the 9.0 to 9.15 ns access at the slow corner, OCV and
uncertainty, so the read registers and the SRAM clock latency decide it.

Power grid
----------

A core ring and straps on TopMetal1 (vertical) and TopMetal2 (horizontal)
are fed from the supply pads. Metal1 rails reach the straps through via
stacks, and Metal5 stripes cross the SRAMs' Metal4 supply pins. Signals
use Metal1 to Metal5. The static drop is at most 3% of the supply on each
rail, and every grid segment stays within the technology LEF's DC current
limits.

Units
-----

=============  ============  ===============================================
unit           clock         function
=============  ============  ===============================================
sym_rx         sym_in_clk    deframe, pack, write store port A, Gray count
sym_store      clk           arrival, base and free tracking, 12 reads a
                             slot, staging, two-symbol broadcast
coef_store     clk           six banks, address generation, read registers,
                             bank select, SPI commands and clear
mac_lane       clk           complex multiply, exponent shift, accumulate
ring_rx        ring_in_clk   deframe, write store port A, Gray count
ring_store     clk           arrival and read pointer, 12 reads a slot
merge          clk           upstream and own-symbol add, rounding,
                             saturation
ring_tx        clk           12 beats a slot, preamble, forwarded clock
sym_tx         clk           12 beats a tone, preamble, forwarded clock
scheduler      clk           strobe synchronizer, symbol, slot and cycle
                             counters, the enable register
spi_port       spi_sclk,     SPI slave, toggle handshake, register file,
               clk           STATUS
=============  ============  ===============================================

SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers sit
behind wrapper modules (``furth_sram_*``, ``furth_clock_gate``,
``furth_clock_mux``, ``furth_sync``, ``furth_reset_sync``).
