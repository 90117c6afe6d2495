Latency of a word, and the new top's last misses
================================================

Latency from ``vin`` to ``vout``
--------------------------------

The interface specification gave 14 to 16 cycles for the first word of a
frame and up to 24 for a later word. Both were measured only on the first
frame that an idle output takes. They were measured again at ``86cdc57``
with the top bench (``tb/xbar_top_tb.sv``, RTL, Verilator 5.046 with
sign-off's bench flags and the bench's kit-cell models) in a temporary
copy of the repository, with two additions that were not committed: a
monitor bound to the bench that prints the clock edge of every handshake
at ``vin`` and ``vout``, and 29 cases written with the reference model
(ten unicast routes one after another, each after the last has drained:
inputs, middle switches and outputs in the same tile and in different
tiles; frames of two lines of 3, 5, 8, 16 or 20 words, six frames in a
row). The random sources ran on a copy of the bench whose sources offer a
word at random, still held by the bench's own three-in-eight check. All 78
runs ended ``BENCH PASS`` with no input held off. Cycles from a word's
handshake at ``vin`` to its handshake at ``vout``:

========================================  ===========  ===========  ==========================
source                                    every word   first word   from the cell end known
========================================  ===========  ===========  ==========================
bursts of three in eight (0, 1, 2)        14 to 19     14 to 19     13 to 19
three in eight, spread (0, 3, 5)          14 to 16     15 to 16     13 to 16
random gaps, at most three in eight       14 to 32     14 to 28     13 to 19
========================================  ===========  ===========  ==========================

The cell end is known when the word is taken if it ends its line or is the
eighth word of its cell (``cell_builder.sv``), and otherwise when the next
word of its stream is taken. A word whose end the next word shows left 13
or 14 cycles after that word; a word that ends its own cell left 14 to 19
cycles after it, the later ones behind words that left the cell builder
together and then met the output's pacing. With irregular gaps the wait
for the next word has no fixed bound, so the figure from ``vin`` has none
either. The interface specification (Video streams) now gives the bound
from the cell end and the figure for a steady source.
