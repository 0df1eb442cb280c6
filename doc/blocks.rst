Test blocks
===========

Compute tile
------------

The compute tile is a small multiply-accumulate array that we use as the main
test block for reclaim. A partner on the DMA side writes signed 8-bit weights
and activations into the tile's SRAMs, starts a run of K steps, and reads every
accumulator back. The DMA side and the array sit in different clock domains and
talk through two asynchronous FIFOs, so the block has real crossings, two
modes and macros, which is what a leakage recovery run has to cope with.

Architecture
~~~~~~~~~~~~

Commands enter a command FIFO on the DMA-side clock and are read by the
sequencer on the core clock. A write goes straight to one SRAM. A run makes the
sequencer read every SRAM once per step, pick out one byte per row and one byte
per column, and broadcast the weights along the rows and the activations along
the columns of the array. Each processing element (PE) multiplies its weight
and activation into a 16-bit product and adds the product to its own
accumulator.

A step passes through five registers: the SRAM address, the SRAM read, the
broadcast, the product and the accumulator. Once the last step has been
issued, the sequencer waits until this pipeline is empty and then drains the
accumulators into the result FIFO, which the partner reads on the DMA-side
clock. The drain shifts the columns towards the last one, so only the last
column of PEs is wired to the FIFO.

The sequencer has four states.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Action
   * - IDLE
     - Takes one command from the command FIFO per cycle. A write is sent to its
       SRAM, a run starts, and ops 2 and 3 are dropped.
   * - RUN
     - Issues one step per cycle for K cycles.
   * - WAIT
     - Waits for the last step to reach the accumulators.
   * - DRAIN
     - Pushes one accumulator per cycle into the result FIFO while it has room.

Parameters
~~~~~~~~~~

The RTL defaults are the full configuration. The reduced one is used in CI,
where a whole flow has to run in a few minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Parameter
     - Full
     - Reduced
     - Meaning
   * - ``ROWS``
     - 4
     - 2
     - rows of PEs, one weight vector each
   * - ``COLS``
     - 8
     - 2
     - columns of PEs, one activation vector each
   * - ``ROWS_PER_WMEM``
     - 1
     - 2
     - weight vectors held by one SRAM (1, 2 or 4)
   * - ``COLS_PER_AMEM``
     - 1
     - 2
     - activation vectors held by one SRAM (1, 2 or 4)
   * - ``ACC_W``
     - 32
     - 32
     - accumulator and result width
   * - ``FIFO_ADDR_W``
     - 3
     - 3
     - log2 of the depth of each FIFO (8 words)

From these, ``N_WMEM = ROWS / ROWS_PER_WMEM`` weight SRAMs and
``N_AMEM = COLS / COLS_PER_AMEM`` activation SRAMs are built. The full tile has
4 + 8 = 12 SRAMs and the reduced one 1 + 1 = 2. The flow configurations of the
block pass the same values as top parameters.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 16 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``dma_clk``
     - in
     - 1
     -
     - DMA-side clock in func mode
   * - ``dma_rst_n``
     - in
     - 1
     - async
     - DMA-side reset, active low
   * - ``div_mode``
     - in
     - 1
     - static
     - mode strap, 0 for func and 1 for div
   * - ``cmd_valid``
     - in
     - 1
     - DMA side
     - a command is offered
   * - ``cmd_ready``
     - out
     - 1
     - DMA side
     - the command FIFO takes a command
   * - ``cmd_op``
     - in
     - 2
     - DMA side
     - operation (see Commands)
   * - ``cmd_sel``
     - in
     - 4
     - DMA side
     - SRAM number for a write
   * - ``cmd_addr``
     - in
     - 8
     - DMA side
     - word address for a write
   * - ``cmd_data``
     - in
     - 32
     - DMA side
     - data word for a write, K - 1 in bits 9 to 0 for a run
   * - ``res_valid``
     - out
     - 1
     - DMA side
     - a result word is offered
   * - ``res_ready``
     - in
     - 1
     - DMA side
     - the partner takes the result word
   * - ``res_data``
     - out
     - ``ACC_W``
     - DMA side
     - one accumulator
   * - ``res_last``
     - out
     - 1
     - DMA side
     - marks the last word of a run
   * - ``dma_clk_out``
     - out
     - 1
     -
     - the DMA-side clock, for the partner
   * - ``busy``
     - out
     - 1
     - ``clk``
     - a run or its drain is in progress (registered)

Clocks and modes
~~~~~~~~~~~~~~~~

The core clock ``clk`` has a period of 740 ps at full size (the periods are
set in the SDCs' shared budget file). The DMA side runs on one of two clocks,
chosen by the ``div_mode`` strap, which may change only while ``rst_n`` or
``dma_rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 15 15 40 30

   * - Mode
     - ``div_mode``
     - DMA-side clock
     - Period
   * - func
     - 0
     - the ``dma_clk`` pin
     - 708 ps
   * - div
     - 1
     - ``clk`` divided by two
     - 1480 ps

``clk`` and ``dma_clk`` are asynchronous, and any ratio between them works as
long as neither runs faster than its period above.

The choice is made by an AO22 kit cell, and the divider's output goes through a
kit buffer, so that the mode SDCs can name these pins after flattening.
``dma_clk_out`` is driven by a second AO22 with the same inputs. It is not
taken from the internal clock net, because a port buffer on the tree's root net
stops the tree builder from buffering that net.

In func mode the partner's registers are clocked from ``dma_clk``, with their
clock tree balanced to the tile's DMA-side leaves, because that is where the
port budgets count from. In div mode the partner's clock is ``dma_clk_out``,
since nothing else carries the divided clock, and the ``dma_clk`` pin is
ignored. The edge on ``dma_clk_out`` leaves the tile about 90 ps ahead of the
DMA tree's leaves, so in div mode the partner must hold its outputs for a
tenth of the period (148 ps) after that edge. Note that the divider flip-flop
has no reset. Its phase after power-up does not matter, because the DMA side
and the partner both follow ``dma_clk_out``, but a four-state simulator leaves
the divided clock at X.

Resets
~~~~~~

Both resets are asynchronous and active low. They are combined into one reset
that enters a two-stage synchroniser in each domain, which asserts at once and
releases on the second edge of its own clock. Either reset on its own therefore
resets both sides of the tile. We chose this so that the Gray pointers on the
two sides of a FIFO can never disagree after a reset of one domain alone. A
reset needs no clock edge while it is asserted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Effect of ``rst_n`` alone or ``dma_rst_n`` alone
   * - command FIFO
     - Both pointers and both pointer synchronisers are reset, so any command
       that has been taken but not yet started is lost.
   * - result FIFO
     - Both pointers and both pointer synchronisers are reset, so results
       not yet read are lost.
   * - sequencer
     - Returns to IDLE, so a run or a drain in progress is abandoned and
       ``busy`` falls.
   * - SRAM control
     - The enable registers are cleared. A write that the sequencer had taken
       just before the reset may or may not have reached its SRAM.
   * - SRAM contents
     - Kept.
   * - accumulators
     - Keep whatever they held. The first step of the next run overwrites
       them.

After a reset the partner should write again every word it sent after the run
command of the last run whose results it has read in full, because only those
words are in doubt. The other words can be used as they are. No port reports a
reset, so the system must reset the partner, or tell it, whenever it asserts
either reset.

What the partner sees
~~~~~~~~~~~~~~~~~~~~~

Both channels use valid and ready. A transfer happens on a rising edge of the
DMA-side clock where both are high. Once ``res_valid`` is high, it stays high
and ``res_data`` and ``res_last`` stay unchanged until the word is taken.
Until a command is taken, the partner may withdraw or change it.

``cmd_ready`` and ``res_valid`` are low while either reset is asserted and for
the synchroniser latency after release, so no port accepts a transfer while the
logic behind it is in reset. After release, ``cmd_ready`` rises on the second
DMA-side edge, so a command held from the release is taken on the third. A
command offered while the tile is in reset is not taken and need not be
withdrawn.

``cmd_ready`` also falls when the command FIFO is full, which happens when
more than eight commands arrive during a run, or when the partner sends faster
than the core clock takes them. The partner must keep reading results while it
sends commands, because a drain waits for room and commands wait behind it.

``busy`` rises in the cycle after the sequencer starts a run and falls in the
cycle after the last result has entered the result FIFO. If the next command is
a run, ``busy`` stays high into it, so runs queued back to back share one
pulse. Writes do not raise it. When the result FIFO never fills (``res_ready``
held high in func mode with ``dma_clk`` no slower than ``clk``, or a run whose
words fit the FIFO's free room), a run keeps ``busy`` high for
K + ROWS x COLS + 6 core cycles. In div mode the partner takes one word every
two core cycles, so a drain that fills the result FIFO takes about twice as
long.

Memories
~~~~~~~~

Every SRAM is a ``fakeram7_256x32`` macro of 256 words of 32 bits, with one
port and a read that takes one cycle. SRAMs 0 to N_WMEM - 1 hold weights and
SRAMs N_WMEM to N_WMEM + N_AMEM - 1 hold activations.

A word holds four byte lanes, lane L being bits 8L + 7 to 8L. An SRAM that
holds P vectors (P is ``ROWS_PER_WMEM`` for weights and ``COLS_PER_AMEM`` for
activations) gives each vector 4/P lanes. Vector p of SRAM m is row
``m * P + p`` (or column ``m * P + p``), and at step k it reads word
``k / (4/P)``, lane ``p * (4/P) + k % (4/P)``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 35 35

   * - P
     - Lanes per vector
     - Step k of vector p
     - Steps before the address wraps
   * - 1
     - 4
     - word k/4, lane k%4
     - 1024
   * - 2
     - 2
     - word k/2, lane 2p + k%2
     - 512
   * - 4
     - 1
     - word k, lane p
     - 256

In the full tile every weight row and every activation column has its own SRAM
(P = 1), so row r reads SRAM r and column c reads SRAM 4 + c. In the reduced
tile SRAM 0 holds both weight rows and SRAM 1 both activation columns (P = 2).
A run longer than the last column allows reads the same words again from
address 0.

The platform's behavioural model of this macro ORs a new word into the old one
and drives X on the read port when ``ce_in`` is low. We therefore simulate with
our own model (``model/fakeram7_256x32.v``), in which a write replaces the word,
a write returns the old word, and the read port holds its value while
``ce_in`` is low. The tile only uses read data in the cycle after it enabled the
read, so it works with either behaviour on idle cycles.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - ``cmd_op``
     - Name
     - Effect
   * - 0
     - write
     - SRAM ``cmd_sel`` gets ``cmd_data`` at address ``cmd_addr``. A write
       to an SRAM number at or above N_WMEM + N_AMEM is dropped.
   * - 1
     - run
     - Runs K = ``cmd_data[9:0]`` + 1 steps and then drains every accumulator.
       The other fields are ignored.
   * - 2, 3
     -
     - Taken and ignored.

In a run, PE(r, c) adds the product of weight ``w[r][k]`` and activation
``a[c][k]`` for k = 0 to K - 1, with both operands signed 8-bit values. The
first step overwrites the accumulator, so every run starts from zero. The sum
wraps at ``ACC_W`` bits, which a run of 1024 steps cannot reach.

Commands are executed in the order they were taken. Commands that arrive
during a run wait in the command FIFO, so a write sent after a run never
changes that run's results.

Result order
~~~~~~~~~~~~

A run returns ROWS x COLS words. They come column by column from the last
column down to column 0, and within a column from row 0 to row ROWS - 1.
``res_last`` is set on the final word, which is ``acc[ROWS-1][0]``. In the full
tile the order is ``acc[0][7]``, ``acc[1][7]``, ``acc[2][7]``, ``acc[3][7]``,
``acc[0][6]`` and so on, ending with ``acc[3][0]``.

As an example, take the reduced 2 x 2 tile and a run of two steps with these
operands.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Vector
     - Step 0
     - Step 1
   * - weight row 0
     - 1
     - 2
   * - weight row 1
     - 3
     - -1
   * - activation column 0
     - 4
     - 5
   * - activation column 1
     - -2
     - 6

With P = 2, row 0 uses lanes 0 and 1 of SRAM 0 and row 1 uses lanes 2 and 3.
The columns share SRAM 1 in the same way. The partner sends three commands.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - ``cmd_op``
     - ``cmd_sel``
     - ``cmd_addr``
     - ``cmd_data``
   * - 0
     - 0
     - 0
     - ``0xFF030201`` (lanes 1, 2, 3, -1)
   * - 0
     - 1
     - 0
     - ``0x06FE0504`` (lanes 4, 5, -2, 6)
   * - 1
     -
     -
     - 1 (K = 2)

The tile then returns four words.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 15 15

   * - Word
     - Accumulator
     - Sum
     - ``res_data``
     - ``res_last``
   * - 0
     - ``acc[0][1]``
     - 1 x -2 + 2 x 6 = 10
     - ``0x0000000A``
     - 0
   * - 1
     - ``acc[1][1]``
     - 3 x -2 + -1 x 6 = -12
     - ``0xFFFFFFF4``
     - 0
   * - 2
     - ``acc[0][0]``
     - 1 x 4 + 2 x 5 = 14
     - ``0x0000000E``
     - 0
   * - 3
     - ``acc[1][0]``
     - 3 x 4 + -1 x 5 = 7
     - ``0x00000007``
     - 1

Verification
~~~~~~~~~~~~

The bench (``tb/compute_tile_tb.sv``) is self-checking and holds its own
reference model. The model keeps an image of every SRAM, reads the weights and
activations out of it by the layout above, and computes the expected words of
each run in result order when the run command is taken. The bench drives and
samples every DMA-side port on the falling edge of ``dma_clk_out``, so every
value has settled half a cycle before the rising edge that takes it. Commands
that are not on offer carry random values, and so do the unused fields of a
run.

Each run of the bench selects a test and a mode by plusargs. The clock periods
are given as ``+period_ns`` and ``+dma_period_ns``, and the bench fails without
them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - Checks
   * - workload
     - Runs of K = 1 to 64 with writes and ignored commands between them, with
       no stalls. Every word and its ``res_last`` are compared, and the run
       prints ``FIGURE cycles`` (core cycles from reset release to the last
       result).
   * - stalls
     - The same traffic three times with random gaps in ``cmd_valid`` and
       ``res_ready`` (30/30, 70/10 and 10/70 percent).
   * - core_reset
     - ``rst_n`` during a run, with commands waiting behind it, and during a
       drain with the result FIFO full.
   * - dma_reset
     - ``dma_rst_n`` during a stream of writes and during a drain.

Every test runs in both modes. After each reset the bench checks that
``cmd_ready``, ``res_valid`` and ``busy`` stay low in reset, that a write
offered from the cycle of release is not taken on the first edge and is taken
within eight cycles, and that no result and no ``busy`` appear from work lost
in the reset. It then writes again the words in doubt and runs again, which
checks that the SRAMs kept the rest and that the write held from the release
landed. Throughout, the bench checks that a result on offer does not change
before it is taken, that ``busy`` is high for at least K cycles of each run and
low when the tile is idle, and that ``dma_clk_out`` has the period of the
selected clock within 1%.

In the reduced tile a drain of four words fits the result FIFO, so a reset
during the drain cannot be placed from the ports. There it lands with results
still in the FIFO. The make target ``bench-compute_tile`` runs every test on the
RTL defaults, on both flow configurations, and on an 8 x 8 array with paired
activation SRAMs (``COLS_PER_AMEM`` = 2).

DMA engine
----------

The DMA engine is a second test block of about 25,000 cells, with its own
descriptor and staging SRAMs. It is written for a later release and is not
part of this one.
