Slot memories bound next to their pins, netlists of commit c80fbb9
================================================================

The left link missed 150 MHz under the lock of commit c80fbb9 on nets inside
each receiver: the write address into the slot LUT RAM and the byte strobe
into the payload enables, with no logic and 94 to 96 % routing. The placer
had spread the fifteen LUT-RAM blocks of one receiver over some 60 columns,
halfway between the receiver and the slot reader. We tried to hold the
blocks next to the receiver instead. ``flow/anchor_slots.py`` is a pre-place
script that finds each link's pin, binds its receiver's blocks to the
nearest LUT-RAM tiles 8 columns in from the pin, weighting rows twice so that
they stay in the pin's band, and binds the flip-flops on the read outputs to
the same slices. The blocks then took x 4 to 12 on the left and x 114 to 122
on the right, three to five rows around each pin.

The first attempt bound only the LUT-RAM cells. The static placer then left
1,666 of the slot reader's capture flip-flops unplaced without an error,
because each of them is a packer cluster with the LUT-RAM output on its D
input, and the global router aborted on them (``Assertion failure: bel !=
BelId()``) when it routed the processing reset. The script now binds those
flip-flops too.

Same netlists (forward and barrel of commit c80fbb9), same seeds, no lock,
placer estimates in MHz, proc / left link / right link:

=========== ==================== ====================
Run         without anchor       with anchor
=========== ==================== ====================
forward s1  107.74/118.60/132.01 91.60/96.02/128.85
forward s4  112.74/127.63/101.27 90.67/97.69/141.26
forward s5  112.74/131.80/137.42 93.88/93.24/138.83
barrel s1   109.06/138.60/103.39 92.60/94.89/125.74
=========== ==================== ====================

router2 did not converge on any of the four. On forward seed 5 the
overused wires went from 15,283 (iteration 5) to 8,237 (10) and back up to
14,174 (18), where the run without the anchor had 108 at iteration 18. The
runs were stopped there. A fifth run of forward seed 5 with the heatmap put
the overuse of its last iteration (14) in x 8 to 56 and y 16 to 56, the
part of the die just inside the left links, on the nets of the left link
receivers (4,452 overused wires), the core's tile tables (1,476), the latency
buffer (1,453), the slot capture (1,322) and the core's crossing inputs
(1,123). With the receivers held against the edge, the receivers, the
capture flip-flops and the 1,152 payload bits that leave them for the core
and the latency buffer all pass through the same rows.

The anchor is kept in the flow as an option, off unless
``ANCHOR=flow/anchor_slots.py`` is given to make. The left link's own paths are taken up in the
RTL instead: the payload enable, the slot write address and the write enable
are copied per group of flip-flops and LUT-RAM blocks, so each copy can sit
next to its group wherever the placer puts it.
