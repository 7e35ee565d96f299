Catbird-NVE interface
=====================

The engine has two AXI4-Stream ports on the core clock, a byte-wide register
ring on its own clock, and the scan ports. Every input is captured by a
register at the port and every output is driven by one, so nothing outside
sees combinational paths through the block. This document is what the
testbench is written from.

Ports
-----

==================  ===  =====  =========  ============================================
port                dir  width  clock      function
==================  ===  =====  =========  ============================================
core_clk            in   1                 core clock, 140 MHz (40 ns in scan shift)
core_rst_n          in   1      async      core reset, active low
ring_clk            in   1                 register ring clock, 25 MHz, asynchronous
ring_rst_n          in   1      async      register ring reset, active low
s_axis_tdata        in   96     core_clk   one row of H (see below)
s_axis_tvalid       in   1      core_clk   beat valid
s_axis_tready       out  1      core_clk   beat accepted when high with tvalid
s_axis_tlast        in   1      core_clk   high on beat 3 of a tone
s_axis_tuser        in   1      core_clk   bit 0: start of slot, on beat 0
m_axis_tdata        out  128    core_clk   one nulling vector
m_axis_tvalid       out  1      core_clk   beat valid
m_axis_tready       in   1      core_clk   beat accepted when high with tvalid
m_axis_tlast        out  1      core_clk   high on beat 3 of a packet
m_axis_tuser        out  16     core_clk   tone index, layer, exponent
ring_in_data        in   8      ring_clk   ring byte from the previous node
ring_in_valid       in   1      ring_clk   byte valid
ring_out_data       out  8      ring_clk   ring byte to the next node
ring_out_valid      out  1      ring_clk   byte valid
scan_en             in   1                 scan shift enable
scan_mode           in   1                 test mode (reset bypass, clock gates on)
scan_in             in   9                 chain inputs, 0 to 7 on core_clk, 8 on ring_clk
scan_out            out  9                 chain outputs
==================  ===  =====  =========  ============================================

Each reset is asserted asynchronously, released through a synchronizer in its
own clock domain and clears that domain only. The core sees ring_rst_n as a
level sampled on core_clk, and the status crossing sees core_rst_n the same
way, so both clocks must run while either reset is low. Either clock may stop
while both resets are high. The crossings then wait, the core keeps its
configuration copy and the mirror its last counts.

Parameter ``LANES`` (1 to 3, default 1) sets the number of complex lanes in
the deflation array. It changes the tone interval only, never the results.

Channel input
-------------

A tone is four beats. Beat r carries row r of H (receive antenna r): bits
24j+23 to 24j+12 are the I part and bits 24j+11 to 24j the Q part of H[r][j]
(layer j), each a 12-bit two's complement number. s_axis_tlast is high on beat
3 only. s_axis_tuser[0] on beat 0 marks the first tone of a slot, and is
ignored on beats 1 to 3 except while the input resynchronizes.

A beat is transferred on a rising edge of core_clk at which s_axis_tvalid and
s_axis_tready are both high. The source may hold tvalid low between any beats.
Bursts of one tone every four cycles are accepted as long as the ring has free
slots. s_axis_tready is low while:

* core_rst_n is low, or the core has not yet received its first
  configuration copy after a core reset;
* the next beat would be beat 0 of a tone and enable (as copied into the core)
  is low. A ring reset clears the copy at a core_clk edge, so a first beat can
  still be taken up to the fourth or fifth core_clk edge after ring_rst_n
  falls, and none after it;
* the next beat would be beat 0 of a tone and all 256 ring slots are in use.

A slot is freed when the last beat of its packet is accepted. With the ring
full, a new first beat is taken at the third core_clk edge after that at the
earliest, because the output port, the slot count and s_axis_tready are each
registered.

While the input resynchronizes, s_axis_tready follows the rules for beat 0
above, and the beats it takes are discarded up to a beat with
s_axis_tuser[0] high, which is beat 0 of a new tone. Framing errors
are handled as in the specification (section "Framing"): the tone is dropped
and counted in ``FRAME_ERRORS``.

Vector output
-------------

Each accepted tone gives one packet of four beats, in the order in which the
tones were accepted. Beat n carries the n-th nulling vector in detection
order (strongest layer first). Bits 32r+31 to 32r+16 are the I part and bits
32r+15 to 32r the Q part of entry r (receive antenna r), 16-bit two's
complement.

==============  ===============================================
m_axis_tuser    contents
==============  ===============================================
9:0             tone index within the slot (0 at start of slot)
11:10           layer of this vector
15:12           exponent ex of this vector
==============  ===============================================

The vector in true units is the data times 2**(-16 - ex) per input LSB. All
four beats carry the same tone index. m_axis_tlast is high on beat 3 of every
packet, so it closes each tone, not a slot. Once
m_axis_tvalid is high it stays high, with the beat unchanged, until the beat
is accepted. m_axis_tready may be held low for any time; the ring then fills
and the input stalls.

Latency from beat 3 of a tone to beat 0 of its packet, with an idle engine
and m_axis_tready high, is 216 to 233 core cycles at the default LANES = 1
(182 to 199 at LANES = 2 and 168 to 185 at LANES = 3). The spread comes from
the phase at which the tone meets the deflation array's 18-cycle frame.

Register ring
-------------

The register ring links the blocks of the chip through ring_in and ring_out.
Bytes move on rising edges of ring_clk. A frame is four bytes with
ring_in_valid high on each, and it starts only with a valid byte after a cycle
in which ring_in_valid was low.

====  ===================================================================
byte  contents
====  ===================================================================
0     command: bit 7 write (1) or read (0), bits 6:4 node, bits 3:0 register
1     data bits 15:8
2     data bits 7:0
3     response: bit 0 done, bit 1 error; the frame's source sends 0
====  ===================================================================

The node forwards every frame whose start it has seen to ring_out, two
ring_clk cycles later, byte for byte. A frame for another node passes
unchanged. For a frame with node 0 (this block):

* a write updates the register with bytes 1 and 2 when byte 3 arrives, so a
  frame cut short writes nothing, and the forwarded frame carries bytes 1 and
  2 as sent, even where the register keeps fewer bits, and response 1 (done);
* a read forwards the register's value in bytes 1 and 2 and response 1;
* a write to a read-only or unused register, or a read of an unused one,
  changes nothing and forwards the frame with response 3 (done, error); a read
  of an unused register returns 0.

A frame cut short by ring_in_valid going low is not acted on. Its bytes are
forwarded, so the nodes after this one see the same cut frame and drop it too.
They leave as they came, except in a cut read of this node. The node puts the
register's value out before it can know that the frame will be cut, so such a
frame carries the value in whichever of bytes 1 and 2 came. Bytes after the
fourth are neither acted on nor forwarded until ring_in_valid goes low. After
ring_rst_n rises, the node ignores ring_in_valid for three ring_clk cycles, so
the source must leave at least three idle cycles before the first frame. A
byte in those cycles, or a frame that began in them, is dropped and not
forwarded.

Registers
~~~~~~~~~

=====  ==============  ====  ======  ========================================
reg    name            type  reset   function
=====  ==============  ====  ======  ========================================
0      CONTROL         rw    0x0000  bit 0: enable; 15:1 read 0
1      NOISE_VAR       rw    0x0000  s2 in Gram LSBs (0 is taken as 1)
2      TONES_PER_SLOT  rw    0x0258  bits 9:0 tones per slot (600, and 0
                                     stands for 1024); 15:10 read 0
3      STATUS          ro    0x0000  bit 0: enable as applied in the core;
                                     bit 1: input synchronized to a slot
4      TONE_COUNT      ro    0x0000  packets completed, modulo 2**16
5      FRAME_ERRORS    ro    0x0000  tones dropped by framing, saturating
6      PIVOT_FLOORS    ro    0x0000  pivots floored, saturating
7      SLOT_ERRORS     ro    0x0000  slot check failures, saturating
=====  ==============  ====  ======  ========================================

Registers 8 to 15 are unused. Writes to TONES_PER_SLOT bits 15:10 are
ignored. The status registers 3 to 7 are counted in the core domain and read
through a mirror in the ring domain that is refreshed by each status
handshake. Apart from the resets below, a read returns a value that the core
held at some time in the 600 ns before the read. That rounds up the 580 ns
derived in the specification under "Revision nve_revb_eco1": up to 398.6 ns
waiting for the next bundle load and 181.4 ns from the load to the mirror.

A core reset clears the counters at once. The mirror keeps the counts from
before the reset while it lasts and takes the cleared counts with the first
status handshake after it, up to 405 ns after core_rst_n rises. A status
bundle loaded at the core_clk edge where the core reset asserts is never
delivered, so a read never returns a mix of old and cleared counts. A ring
reset clears the mirror until the first status handshake after it, up to
290 ns after ring_rst_n rises, and a read that the node takes before then
returns 0. The bound adds two ring_clk cycles for the reset synchronizer,
three core_clk cycles for the core to see the ring reset's level and four for
its status wait, and four ring_clk cycles for the request to pass its
synchronizer and be captured (6 x 40 + 7 x 7.142 = 290 ns).

Revision nve_revb_eco1 changes this. There the status handshake runs on
through a core reset and carries the cleared counts, so a read of registers 3
to 7 that the node takes more than 640 ns after core_rst_n falls returns the
reset value or values made after that reset, never a value from before it and
never a mix. The node takes a read at the ring_clk edge where it drives the
high byte of the answer, one edge after ring_in_data carries byte 1. The bound
holds for core_clk periods up to 9.4 ns and for a core_rst_n low time of at
least 1 ns (the reset synchronizer's minimum pulse at the slow corner). The
specification derives it under "Revision nve_revb_eco1".

Example
~~~~~~~

A write of 400 (0x0190) to NOISE_VAR is the frame 0x81, 0x01, 0x90, 0x00. In
the table, cycle n is the ring_clk cycle whose closing rising edge samples the
byte.

=====  =============  ============  ==============  =============
cycle  ring_in_valid  ring_in_data  ring_out_valid  ring_out_data
=====  =============  ============  ==============  =============
0      0                            0
1      1              0x81          0
2      1              0x01          0
3      1              0x90          1               0x81
4      1              0x00          1               0x01
5      0                            1               0x90
6      0                            1               0x01
7      0                            0
=====  =============  ============  ==============  =============

The forwarded frame differs only in byte 3, where the node has set done. A
read of NOISE_VAR sent after it (0x01, 0x00, 0x00, 0x00) comes back as 0x01,
0x01, 0x90, 0x01. The same write sent to node 2 (command 0xa1) would leave
with byte 3 still 0x00.

Where requests meet
-------------------

==========================================  ===================================
case                                        outcome
==========================================  ===================================
ring write and ring read on one macro in    the write goes first, and the
the same cycle                              read waits for the first cycle
                                            without a ring write, so a burst
                                            of back-to-back tones holds every
                                            read until it ends
Gram and deflation reads of the ring        granted in turn
waiting together
register write while a configuration        the write lands in the next
handshake is in progress                    bundle, whole
register read while the status mirror is    the old or the new mirror value,
refreshed                                   whole, never a mix
enable cleared in mid-tone                  the tone completes; the next tone
                                            waits
NOISE_VAR or TONES_PER_SLOT written         takes effect at the next
in mid-slot                                 start-of-slot tone
NOISE_VAR written while the last slot's     the waiting tones keep their own
tones still wait in the ring                slot's value
start mark after fewer than                 a new slot starts at tone index 0,
TONES_PER_SLOT tones                        and SLOT_ERRORS counts one
a tone past TONES_PER_SLOT without the      the tone is processed with the next
start mark                                  index. SLOT_ERRORS counts the first
                                            such tone, and again every 1024
                                            tones as the 10-bit position wraps
ring_rst_n asserted while the core          the core takes the whole bundle from
captures the configuration bundle           before the reset or none, and its
                                            enable copy is low by the fourth
                                            core_clk edge
ring_rst_n asserted at a tone boundary      a first beat may still be taken up
                                            to the fourth or fifth core_clk
                                            edge, and that tone is completed
core_rst_n asserted while the status        the bundle is not delivered, and
bundle is loaded                            the mirror keeps the old counts
                                            until the first handshake after
                                            the reset (in nve_revb_eco1, until
                                            the first handshake in the reset)
core_rst_n asserted during a transfer       the transfer is lost; tready and
                                            tvalid go low at once (the reset is
                                            asynchronous)
first cycle after core_rst_n rises          no beat is accepted (tready low
                                            until the configuration copy
                                            arrives)
ring_rst_n asserted in mid-frame            the partial frame is dropped
first ring cycle after ring_rst_n rises     the byte is ignored
==========================================  ===================================

Scan
----

With scan_mode high, every flop's reset comes straight from its reset pin
and every clock gate is on. With scan_en high, the flops shift from scan_in[n]
to scan_out[n] on each rising edge of their chain's clock, and the SRAMs are
disabled. Both must be low in functional operation. Chains 0 to 7 are on
core_clk and chain 8 on ring_clk. The chain lengths are given in the flow's
reports. In the RTL the scan outputs are tied low, and the chains are
inserted after synthesis.
