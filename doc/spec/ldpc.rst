LDPC decoder
============

``cdr_ldpc`` decodes the system information channel. It takes the LLRs that ``cdr_sic_loader``
writes into the LLR RAM, runs layered normalized min-sum decoding over the 4,096-bit codeword with
eight row processors (``cdr_ldpc_row``), and then reads the sent information bits once more to
check their CRC-16 and to pick up the SIC word. The decoded hard decisions stay in the LLR RAM as
the signs of the posteriors. The reference model is ``model/ldpc.py``. It is bit-exact for every
posterior word, the iteration count, both flags and the SIC word.

The code
--------

The code is quasi-cyclic with 256 x 256 circulants, 8 block rows and 16 block columns, so its rate
is 1/2. Block columns 0 to 7 carry parity and 8 to 15 information. An entry s of the base matrix
is the identity shifted by s: row r of the block row checks bit (r + s) mod 256 of the block column.
An entry of -1 is a zero block.

.. list-table:: Base matrix (block row down, block column across)
   :header-rows: 1
   :stub-columns: 1

   * -
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - 0
     - 34
     - 0
     - -1
     - -1
     - -1
     - -1
     - -1
     - -1
     - 149
     - 134
     - -1
     - 129
     - 96
     - -1
     - -1
     - -1
   * - 1
     - -1
     - 0
     - 0
     - -1
     - -1
     - -1
     - -1
     - -1
     - -1
     - 229
     - 223
     - -1
     - 211
     - 171
     - -1
     - -1
   * - 2
     - -1
     - -1
     - 0
     - 0
     - -1
     - -1
     - -1
     - -1
     - -1
     - -1
     - 101
     - 218
     - -1
     - 10
     - 74
     - -1
   * - 3
     - -1
     - -1
     - -1
     - 0
     - 0
     - -1
     - -1
     - -1
     - -1
     - -1
     - -1
     - 14
     - 80
     - -1
     - 163
     - 241
   * - 4
     - 0
     - -1
     - -1
     - -1
     - 0
     - 0
     - -1
     - -1
     - 96
     - -1
     - -1
     - -1
     - 72
     - 145
     - -1
     - 83
   * - 5
     - -1
     - -1
     - -1
     - -1
     - -1
     - 0
     - 0
     - -1
     - 191
     - 180
     - -1
     - -1
     - -1
     - 76
     - 55
     - -1
   * - 6
     - -1
     - -1
     - -1
     - -1
     - -1
     - -1
     - 0
     - 0
     - -1
     - 172
     - 106
     - -1
     - -1
     - -1
     - 182
     - 96
   * - 7
     - 34
     - -1
     - -1
     - -1
     - -1
     - -1
     - -1
     - 0
     - 95
     - -1
     - 29
     - 240
     - -1
     - -1
     - -1
     - 205

Every block row has four information blocks and the parity staircase, so the row degree is 6,
except block row 4, which also holds parity column 0 and has degree 7. The queue in the layer loop
is sized for that. Parity column 0 has degree 3, parity columns 1 to 7 degree 2 and every
information column degree 4. The lifted graph has no cycle of length 4 or 6, which
``short_cycles()`` in the model confirms every time the bench vectors are generated.

Every pair of consecutive block rows, 7 and 0 included, shares three block columns. At the boundaries 0 to 1, 1 to 2, 4 to 5 and 5 to 6 the first layer
of the new block row reads the very word that the last layer of the old one has just updated
(columns 9, 13, 8 and 14), so the forwarding path described below is used four times in every
iteration.

Encoding
~~~~~~~~

Encoding uses the staircase. With u_c the information blocks and P^s the circulant of shift s,
let lambda_b be the sum over the information entries of block row b of P^s u_c. The three
entries of parity column 0 (shifts 34, 0, 34) add up to the identity, and each staircase column
appears twice, so the sum of all block rows gives the first parity block directly::

   p0 = lambda_0 + ... + lambda_7
   p1 = lambda_0 + P^34 p0
   p(b+1) = p(b) + lambda_b             for b = 1 to 6, plus p0 when b = 4

Block row 7 is then satisfied as well. ``encode(info_bits)`` in the model does exactly this.

Shortening, bit order and CRC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Block columns 12 to 15 are shortened. They are known zero and the loader writes them as +127.
The 1,024 sent information bits are block columns 8 to 11. Taken in transmission order (bit j of
the SIC, j = 2,048 to 3,071, which is LLR lane j mod 8 of LLR RAM word j / 8), the first 1,008 of
them are the payload and the last 16 are its CRC, register bit 15 first. The CRC-16 uses the
polynomial x^16 + x^12 + x^5 + 1 (0x1021), an initial value of 0xFFFF, no reflection and no final
inversion, and it shifts in the bits most significant first. ``crc16(bits)`` and
``sic_info_bits(payload)`` in the model build such a word. Because the CRC is appended without a
final inversion, the register is zero after all 1,024 bits when the word is intact.

Memory layout
-------------

The LLR RAM holds the posteriors. Word w of block column c (address 32c + w) holds the eight LLRs
c x 256 + w + 32i, lane i in bits 8i + 7 to 8i, as 8-bit two's complement values from -127 to +127.
A positive value means bit 0. After ``done`` the signs are the decoded codeword.

A layer is the eight rows w + 32i (i = 0 to 7) of one block row, so layer (b, w) reads exactly one
word of every block column in the row, at address 32c + ((w + s) mod 32), and row i finds its LLR
in lane (i + a) mod 8 with a = ((w + s) mod 256) / 32. The read word is rotated by a whole LLRs
(``cdr_ldpc_shifter``) so that lane i feeds row processor i, and rotated back before it is written.

The message RAMs hold the 2,048 compressed check messages, one 32-bit row each. Layer index
l = 32b + w runs from 0 to 255.

.. list-table::
   :header-rows: 1

   * - Memory
     - Address
     - Bits 31 to 0
     - Bits 63 to 32
   * - ``u_msg_ram0``
     - 2l
     - row 0 of layer l
     - row 1
   * - ``u_msg_ram0``
     - 2l + 1
     - row 2
     - row 3
   * - ``u_msg_ram1``
     - 2l
     - row 4
     - row 5
   * - ``u_msg_ram1``
     - 2l + 1
     - row 6
     - row 7

.. list-table:: Compressed row message
   :header-rows: 1

   * - Bits
     - Field
   * - 5 to 0
     - min1, scaled (0 to 48)
   * - 11 to 6
     - min2, scaled (0 to 48)
   * - 14 to 12
     - position of min1 in the row
   * - 22 to 15
     - sign of the message to each position (1 = negative); bits above the row degree are don't care
   * - 31 to 23
     - zero

The message RAMs are never cleared. The first iteration takes every old message as zero and does
not read them.

Decoding arithmetic
-------------------

Each row processor handles one row of the layer. The positions p = 0 to d - 1 of a row are its
nonzero block columns in increasing column order, and the words are read in that order. For each
position, with L the posterior as read and R_old(p) the row's message from the last iteration:

#. R_old(p) = +-(p = index ? min2 : min1), negative when sign bit p is set.
#. Q = L - R_old(p), saturated to -127 to +127.
#. m = min(abs(Q), 63). min1, min2 and index take the two smallest m with the position of the
   smallest. A new m replaces min1 only when it is strictly smaller, so the first of equal minima
   keeps the index. At the first position min1 = m, min2 = 63 and index = 0.
#. Q goes into the write queue, together with the sign of L.

When the last position is in, the row finishes. Both minima are scaled by 3/4 as
m - floor(m / 4), and the sign bit of position p becomes sign(Q_p) XOR the parity of all sign(Q).
The new posterior of each word is then::

   L_new = Q + R_new(p), saturated to -127 to +127

with R_new looked up from the new message in the same way as R_old. The scale 3/4, the limit of
63 on the magnitudes and the 8-bit posterior fix the useful input range, as the convergence
sweep below shows.

Layer order and stopping
------------------------

An iteration walks block rows 0 to 7, and in each block row the layers w = 0 to 31 in order.
Within a block row no two layers share a word, so the only dependences between neighbouring
layers are at the block-row boundaries named above. The queue and the forwarding path make every
update readable in time whatever the order, so the order stays a plain counter. It is not chosen
at the boundary to avoid the queued words. With 32 candidates and at most three shared columns
such a choice would always find a layer without any, and the forwarding path would never be used.

The iteration is clean when every row's parity of the sign bits of L as read is even and no
update changed the sign of a posterior. A clean iteration leaves a codeword, because every check
then saw the final hard decisions. Decoding stops after a clean iteration when ``cfg_early_stop``
is set, and otherwise after ``cfg_max_iter`` iterations (0 is taken as 1). Both settings are
sampled at ``start``. ``res_parity_ok`` is 1 when the last iteration was clean, so a word that
happens to satisfy every check after an iteration that still flipped a sign reports 0.

After the last iteration the decoder reads words 256 to 383 in order, shifts their eight sign bits
into the CRC register lane 0 first, and sets ``res_crc_ok`` when the register ends at zero.
``res_sic_word`` holds the first 32 payload bits in transmission order. Bit k is payload bit k, which
is SIC bit 2,048 + k and the sign of lane k mod 8 of word 256 + k / 8. Bits 8m to 8m + 7 are therefore
loaded with the eight sign bits of word 256 + m as the check pass reads words 256 to 259.

The layer loop
--------------

The LLR RAM is single-port and reads take two cycles, so every word costs one read and one write
on the same port. Reads have priority, and queued words drain into the RAM in the cycles that no
read takes. The cycles below are counted from the cycle in which a layer issues its last posterior
read.

.. list-table::
   :header-rows: 1

   * - Cycle
     - This layer
     - Next layer
   * - 0
     - last read issued
     - first message half read
   * - 1
     - SRAM read into the wrapper register
     - second message half read
   * - 2
     - rotate into row order, R_old(p) looked up
     - first read may issue
   * - 3
     - Q and the minima, Q queued
     -
   * - 4
     - rows finish, scaled minima and signs registered
     -
   * - 5
     - R_new final, every queued word of the layer is final
     - a read of one of them issues now, or waits until now
   * - 6
     - queue exit register loaded with the hit word
     -
   * - 7
     - L_new = Q + R_new enters the reader's pipeline
     - data of that read arrive, as RAM data would

So every updated word is readable by cycle 7, from the RAM or from the forwarding path, as the
specification requires. The RTL asserts this for every word and every layer.

Write queue and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue has eight entries, the largest row degree plus one. An entry is taken when its read
issues and holds the word's address, rotation a, position, the 2-bit layer tag, and from cycle 3
the eight Q values and L signs. From cycle 5 the entries of the layer are final. The oldest final
entry moves to the exit register, where the row processors compute L_new and the write shifter
rotates it back to RAM order. The exit word is written in the next cycle that carries no RAM read.
Two rules order neighbouring layers.

* The last read of a layer waits until every word of the layer before it has been written,
  because finishing the layer replaces the row results that those words still need.
* The first read of a layer waits until cycle 2, because the rows need the next layer's old
  messages before its first word arrives.

A read whose address matches a queue entry does not go to the RAM. If the entry is not final yet,
the read waits. If it is final, the entry is copied into the exit register in the next cycle. The
write shifter then rotates its L_new by the difference of the two shifts, straight into the new
layer's row order, and the result takes the place of the RAM data two cycles after the read. A
read of the word that sits in the exit register waits one cycle for its write. The forward and
the queue exit share the row processors' eight adders. An exit word waiting for the port when a
forward needs the register is written first, and the read that would have taken the port waits.

Message RAM traffic
~~~~~~~~~~~~~~~~~~~

The next layer's old messages are read in cycles 0 and 1 (at the start of an iteration in its first
two cycles) and reach the rows two cycles later. Rows 0, 1, 4 and 5 take the first half in cycle 2,
rows 2, 3, 6 and 7 the second half in cycle 3, which is after the last use of the old values in
cycle 2. A finished layer's messages are written in two cycles as soon as the port is free. The
writes avoid every cycle that may carry a message read, so that the write data and address do not
depend on the port arbitration. An assertion checks that both writes are done before the next layer
finishes.

Performance
-----------

The bench (``make unit-ldpc``) measures 3,939 cycles per iteration, 15.4 cycles a layer against the
12.25 that one read and one write of an average of 6.125 words need. The difference is the message
read cycle before every layer, the cycles in which the queue is full before the layer's results
are final, and the drain at the end of each iteration. A decode takes 3,939 x iterations + 133
cycles from start to done, the CRC pass included, so 78,913 cycles (0.76 ms) at twenty iterations
(run r36), well inside one 2,048-point symbol of 262,144 cycles.

The decoder works best when the loader's LLRs have a mean magnitude of about 5 to 16. From about
20 upward the 8-bit posteriors fill up near the decoding threshold, and at 40 and more the
decoder stalls. The sweep ``tests/unit/ldpc/sweep.py 8`` sends random SIC codewords through BPSK with Gaussian noise of
standard deviation sigma and scales the LLRs to gain x 2y / sigma^2, so the mean input magnitude
is gain x 2 / sigma^2. Its run gave this (8 codewords each, at most 20 iterations, early stop on).

.. list-table::
   :header-rows: 1

   * - sigma
     - gain 2
     - gain 4
     - gain 8
     - gain 16
   * - 0.7 (mean input 8, 16, 33, 65)
     - 8 of 8, 3.9 iterations
     - 8 of 8, 4.0
     - 8 of 8, 4.2
     - 3 of 8, 14.1
   * - 0.9 (mean input 5, 10, 20, 40)
     - 8 of 8, 6.2
     - 8 of 8, 6.5
     - 6 of 8, 9.9
     - 0 of 8, 20.0
   * - 1.0 (mean input 4, 8, 16, 32)
     - 6 of 8, 12.2
     - 8 of 8, 11.5
     - 5 of 8, 14.6
     - 0 of 8, 20.0

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - gated core clock and datapath reset
   * - ``cfg_max_iter``
     - 6
     - in
     - iteration limit, sampled at start, 0 taken as 1
   * - ``cfg_early_stop``
     - 1
     - in
     - stop after the first clean iteration, sampled at start
   * - ``start``
     - 1
     - in
     - one-cycle pulse, accepted only while ``busy`` is low
   * - ``load_we``, ``load_addr``, ``load_mask``, ``load_wdata``
     - 1, 9, 64, 64
     - in
     - the loader's LLR writes, passed to the LLR RAM while ``busy`` is low and ignored while it is high
   * - ``busy``, ``done``
     - 1 + 1
     - out
     - level from start to done, one-cycle pulse at the end
   * - ``res_iterations``
     - 6
     - out
     - iterations run
   * - ``res_parity_ok``
     - 1
     - out
     - the last iteration was clean
   * - ``res_crc_ok``
     - 1
     - out
     - the sent information bits pass the CRC-16
   * - ``res_sic_word``
     - 32
     - out
     - payload bits 0 to 31, bit k = SIC bit 2,048 + k in transmission order
   * - ``llr_mem_*``
     - 512 x 64
     - bundle
     - LLR RAM with ``llr_mem_mask``, all ones while decoding
   * - ``msg0_mem_*``, ``msg1_mem_*``
     - 512 x 64
     - bundle
     - message RAMs, full-word writes

The results change only while ``busy`` is high and are held from ``done`` until the next start.
The message RAMs are idle while ``busy`` is low.

Verification
------------

The unit bench ``tests/unit/ldpc/tb_ldpc.sv`` runs the RTL in Verilator with behavioural models of
the three RAMs that keep the wrapper timing (data two cycles after the read, held until the next
read, a write followed by a read of the same word returns the new data). For each case it loads
the LLR words through the load port, fills the message RAMs with random words first, starts the
decoder, pulses ``start`` and a load of address 300 while busy, and compares every one of the 512
posterior words, the decoded bits, the iteration count, both flags and the SIC word with the
model. The vectors come from ``tests/unit/ldpc/generate.py``, and ``make unit-ldpc`` regenerates
them and fails when the committed ones differ. It then runs the bench once more with one expected
posterior word spoiled, and that run must fail. On release 2.1's cases the last run gave 73
passed, 0 failed, and 71 passed, 2 failed for the spoiled run. Release 2.2's patched bench adds 37
cases with known payloads, whose SIC_WORD is checked against payload bits 0 to 31 in transmission
order. ``make unit-ldpc-2-2`` gave 443 passed, 0 failed (441 and 2 for the spoiled run), and
``make unit-ldpc-2-2-on-2-1``, the same bench on release 2.1's RTL, failed all 37 payload cases
(run r30).

.. list-table::
   :header-rows: 1

   * - Case
     - Settings
     - Iterations, parity_ok, crc_ok
   * - ``clean``
     - +-40 on every sent bit, limit 10, early stop
     - 1, 1, 1
   * - ``noisy_converges``
     - sigma 0.9, gain 4, limit 20, early stop
     - 11, 1, 1
   * - ``noisy_max_iterations``
     - sigma 1.4, gain 4, limit 6, early stop
     - 6, 0, 0
   * - ``early_stop_off``
     - sigma 0.85, gain 4, limit 16, no early stop
     - 16, 1, 1
   * - ``crc_wrong``
     - a codeword whose payload misses its CRC, sigma 0.8
     - 5, 1, 0
   * - ``large_inputs``
     - sigma 0.7, gain 16, limit 20
     - 20, 0, 1
   * - ``zero_max_iterations``
     - limit 0
     - 1, 0, 0
   * - ``random_inputs``
     - random LLRs, limit 3, no early stop
     - 3, 0, 0

Every case forwards four words an iteration (252 in all), and each time the exit register first
writes the word it holds. No read is ever held back by a queued word that is not final yet or by
the exit register, because the shared words come at position 2 or later of the new block row.
Both holds are therefore covered only by the stale-read assertion. The RTL holds these assertions.

* Every queued word of a layer is final 7 cycles after the layer's last read.
* A read of a word that the previous layer still owes is served by forwarding, and every other
  read by the RAM. This uses a shadow bit per word and layer parity, kept in assertion-only state
  that synthesis removes.
* No layer reads a word that a layer of the same parity still owes, no word is queued twice, the
  queue never overflows, and the check pass starts with nothing owed.
* A layer finishes only after the layer before it has drained and its messages are written.

Synthesis estimate
------------------

``make unit-ldpc-synth`` maps the unit with Yosys (``synth -flatten``, ``dfflibmap``, ``abc``) onto
the slow-corner library and times the netlist in OpenROAD after a rough placement and fanout
buffering, with 1 ns of input and output delay at the RAM and sequencer ports. Its last run gave
9,393 cells (166,486 um2), of which 1,722 are flip-flops. The count moves by a few hundred cells
between runs of nearly the same logic, because ABC trades multiplexers for AND-OR gates of the same
area. The worst path, from the exit register through the row adders and the write shifter to
``llr_mem_wdata``, has 1.188 ns of slack at 9.574 ns, and the worst path between flip-flops, from the
read address through the queue lookup to the exit register, has 1.267 ns. With the clock tightened
to 7.3 ns and gate sizing every path meets, so no stage holds more than 7 ns of logic.

The count is well above the plan's 5,000 cells. The queue holds 720 flip-flops, the exit register
91 and the row processors 624, and the library has no flip-flop with an enable, so each of them
also costs a multiplexer unless the flow turns the enables into clock gates. The eight rows take
about 540 cells each when synthesized alone.
