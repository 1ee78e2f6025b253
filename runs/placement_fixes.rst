RTL fixes for the placed long paths
===================================

Run 2d6b625-place left two reset recovery paths failing after repair, and
before repair showed long paths across the die (``runs/first_placement.rst``).
Commit a40637e changed the RTL as follows:

* every region of the core (each group of four lanes, ``bcast``,
  ``slot_buffer``, ``capture``, ``peak``, ``gfsk``, ``ofdm``, ``seq``)
  re-synchronizes the core reset locally, and ``res_port`` takes its reset
  from the synchronizer of ``seq`` beside it;
* the capture-to-sequencer handshake is registered at both ends, with a
  guard against a second swap;
* the compare chain is registered at ``peak``, and the OFDM equalizer has
  a Z register before the shared multiplier;
* the skid register of the result port reloads whenever it is empty.

An intermediate version fed ``res_port``'s synchronizer from the core's
one, 3.4 mm away, and failed recovery there by 0.77 ns after repair; the
reset from ``seq`` removed that path.

==========================  ==================  ==================
run                         2d6b625-place       a40637e-place
==========================  ==================  ==================
cells                       127,633             125,245
WNS / TNS before repair     -1.76 / -271.5 ns   -1.45 / -222.7 ns
WNS / TNS after repair      -0.39 / -0.77 ns    +0.62 / 0.00 ns
worst hold (placement)      --                  +0.19 ns
==========================  ==================  ==================

Before repair the worst class is now the lane's increment chain
(``inc_out`` of lane k-1 and the trunk's ``inc_step`` into lane k, -1.45 ns).
``inc_step`` is static through a pass, so these paths are false in
practice, but they are timed as single-cycle paths and repair closes them.
The testbench passes all ten runs on this RTL (``slot_cycles`` 22,442).
