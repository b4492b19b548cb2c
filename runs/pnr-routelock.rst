Shell routing lock (commits 92b1e7d and f71d3b6, reverted)
==========================================================

The misses of commit 641f90d under the lock (``runs/pnr-641f90d.rst``) are
mostly shell nets between locked sites that the router took around the core
of that placement: the slot reader's veto and crossing-zero flags, the
derandomizer's Ethernet reset, a right receiver's state logic. The same nets
are fast in the lock's reference (forward seed 10), whose worst shell path on
proc has 0.935 ns of slack (``flow/paths.py`` on the reference image). We tried
to keep those routes as well as the sites: a routing lock taken from the same
reference image, bound at locked strength by a pre-route script, with
``make check-lock`` comparing each locked net of every image. Every run used
the RTL and netlists of commit 641f90d and the placement lock of commit
5d02b7a, so each placement was the one recorded for its seed; only the
routing changed. No run routed, and the lock was reverted (commit dc989a7).

=================================== ====== ======== ======================================
Lock                                Nets   Runs     Where router2 stopped
=================================== ====== ======== ======================================
every net of the shell alone        68,817 6        the control reset into an SPI LUT
                                                    (5 runs)
less nets entering an open LUT      64,979 6        a constant into a LUT-RAM input,
through a swapped input                             core results into shell M inputs,
                                                    a shell net into a LUT input
nets spanning 16 tiles or more      2,749  12       link 8 payload bit 16 into a slot
(commit 92b1e7d)                                    memory input (every run)
the same, less 93 nets with a pin   2,656  12       the same arc (every run)
with one other free way in
(commit f71d3b6)
=================================== ====== ======== ======================================

The six runs of each uncommitted step were barrel35 seeds 1 to 4 and forward
seeds 1 and 4; the twelve of each commit were ``make full`` (barrel and
forward, seeds 1 to 4) and the 35-tile barrel on seeds 1 to 4. Every run
stopped in the first iteration of router2, for example::

  ERROR: Failed to route arc 1168.0 of net 'core_host_rst', from X18/Y4/Q7_SLICE to X52/Y32/A1_SLICE.
  ERROR: Failed to route arc 1.0 of net 'u_shell.left_side.link[8].receiver.payload[16]', from X68/Y44/Q4_SLICE to X66/Y54/C5_SLICE.

What we found on the way:

- The pre-route script first found 10 to 21 locked nets per run whose LUT
  input swap was closed, with no net on it. nextpnr-ecp5 0.11.1 keeps one
  swap rule per slice, set by the last LUT bound there and never cleared, so
  a carry or RAM cell that the placer tried in a slice and moved away leaves
  the swaps closed for the logic LUT that stays, for the router too. Binding
  every LUT again before routing opened all of them (0 closed in every later
  run). This also means that some swaps are closed in every ordinary run.
- Router2 treats each wire of a pre-routed net as unavailable, to that net
  as well, so a partly locked net cannot be completed, and a net left to the
  router needs a free way into each of its pins. In the first lock the
  control reset had only the swapped input D1 into its pin A1 left, the
  other three input wires of that LUT being held by locked nets.
- Leaving out the locked nets that enter such a LUT through a swapped input,
  and releasing at pre-route any locked net that held the last way within
  two wires of another net's pin, did not find the blocked pins of the next
  runs. Releasing 93 locked nets whose pin had exactly one other free way in,
  which router2 would reserve for them (a fault fixed in nextpnr after
  0.11.1), left the last arc blocked as before. We did not find its cause:
  the way that the reference took into that pin is free under the lock.

The pre-route script was seen to fail on a lock naming a missing net, on a
net with other users, on a pip name the device does not have and on a wire
held by another net, and the lock check's self-test covered the route cases.
Nothing of it is left in the flow. The shell keeps its placement lock alone,
and the seeds that miss on shell nets stay open (README, seeds that miss).

After the revert, ``make full`` on commit f4520a5 (whose files outside the
documents are those of commit cc12bc0) reproduced the reports of the eight
runs of ``runs/pnr-641f90d.rst`` byte for byte, matched the placement lock
(``check_lock: 8 of 8``) and passed ``make closure``, and the 35-tile barrel
on seeds 1 to 4 gave the figures recorded there.
