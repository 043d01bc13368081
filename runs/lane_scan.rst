Lane scan shift on the final netlist
====================================

The scan shift simulation (``make scan-lane``) runs the final lane netlist in
shift mode with cell models written from the slow Liberty, whose flops update
after the clock edge, so a tree of zero-delay buffers shifts without races. It
shifts 3,000 pseudo-random bits into each chain and finds, for each, the
delay at which the output repeats the input. Every SDFH stage inverts, so a
chain of odd length must return the complement. The lengths must add up to
the netlist's scan flops.

.. code-block:: text

   chain 0: 870 flops, pattern upright
   chain 1: 869 flops, pattern inverted
   chain 2: 869 flops, pattern inverted
   SCAN PASS

It was seen to fail once on a copy of the netlist in which one flop's scan
input was tied to 0:

.. code-block:: text

   chain 0: no shifted copy of the pattern within 2000 flops
   chain 1: 869 flops, pattern inverted
   chain 2: 869 flops, pattern inverted
   chains hold 1738 flops, the netlist 2608
   ERROR: scripts/scan_shift.sv:120: SCAN FAIL

Not covered: capture cycles and the functional clocks in test mode.
