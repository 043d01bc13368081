Top clock tree: memory clock pins and the shift mode
====================================================

Runs ``top-cts-1`` to ``top-cts-6`` built the top's clock tree and repaired it
on a copy of the placed database (``build/pktz_top_trial``), with the lane's
early abstract from its placed database, so that the lane's routing could go
on beside them. Each run is one pass of ``cts-top``: the tree with skew bounded
at 30 ps and clock wires estimated on M5, the constraints read again so that
port delays count from the mean register arrival, then setup and hold repair at
SS and FF with 15 ps of hold in hand. Figures are the flow's own, from the
session with both corners loaded and placement parasitics.

Memory clock pins
-----------------

The plan was to take the twelve memories' clock pins off the tree while it is
built and join them to the register leaves after, because a tree builder that
gives macros a tree of their own clocks them apart from their registers.

In ``top-cts-1`` each pin joined the leaf net of the nearest register of its
clock root. The two queue tables sit at the north-east corner, 83 to 100 um
from the nearest ``clk_line`` register, and landed 365 ps late at SS. The worst
path ran from the queue table to the queue manager:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from u_queue.u_queue_table.u_macro/rclk to
   u_queue.checkout_table_line\[2\]$_DFFE_PP_/D, with slack -26.268.
   slow u_queue.u_queue_table.u_macro/rclk clk_line 971.0 ps against the registers' 606.6

The buffer macros landed 40 to 85 ps late, because a leaf stub of 20 to 50 um
to a pin on the macro's edge slowed the leaf and its registers too. Hold
repair placed 9,653 buffers, most of them at the macro inputs.

``top-cts-2`` to ``top-cts-4`` gave each memory a clock buffer of its own
beside its pins, fed from the tree net whose arrival came nearest the
registers' mean, and measured the result in rounds. The best of them
(``top-cts-2``) put the buffer macros 22 to 35 ps late and the queue tables
148 ps late. Aiming 30 ps early, with the wire delay learned per memory, spread
them from 4 to 225 ps off, since long stubs on trunk nets moved the registers
below them as well.

``top-cts-5`` left the memories' clock pins on the tree as sinks. This tree
builder balances macro pins with the registers: at SS every memory pin landed
between -2 and +15 ps of the registers' mean, and between -5 and +13 ps at FF,
with the lanes' ``clk_line`` pins inside the same band. The flow now keeps them
as sinks, and ``flow/top_cts_after.tcl`` fails the stage if a memory or lane
clock pin lands more than 30 ps from the registers' mean at either corner (the
lanes counted with their view's latency). The pins of ``top-cts-1`` to
``top-cts-4`` lay 22 to 365 ps off. Run alone on the final tree with the bound
at 5 ps, the check failed on 30 of the 48 pins and stopped with an error.

Shift mode in the repair
------------------------

``top-cts-6`` added the shift constraints to the repair as a second mode, as
the lane does. Hold repair then placed 13,544 buffers and still left 42 ends in
the register block at -221 ps. In shift the scan clock reaches the ``clk_line``
scan mux 272 to 422 ps after its port, over an unbuffered net from the north
edge, and the ``hclk`` tree is about 300 ps shorter than the line tree, so every
capture path between the two trees needs that much hold. The top repairs the
functional mode only until the scan clock net is buffered and the two trees are
balanced in shift. Shift-mode hold at the top is not checked by the flow.

.. list-table::
   :header-rows: 1

   * - run
     - memory pins
     - setup WNS
     - setup TNS
     - hold WNS
     - hold buffers
   * - ``top-cts-1``
     - off the tree, nearest leaf
     - -26.3 ps
     - -700 ps
     - +9.5 ps
     - 9,653
   * - ``top-cts-2``
     - own buffer, fed by arrival
     - +33.9 ps
     - 0
     - +15.0 ps
     - 6,892
   * - ``top-cts-4``
     - own buffer, 30 ps early
     - +14.1 ps
     - 0
     - +15.0 ps
     - 6,955
   * - ``top-cts-5``
     - sinks of the tree
     - +30.8 ps
     - 0
     - +15.0 ps
     - 6,216
   * - ``top-cts-6``
     - sinks, shift mode repaired
     - +1.6 ps
     - 0
     - -221.7 ps
     - 13,544

Not checked here: insertion delay against the specification's limits (see the
top's routing record), and the tree on the routed lane's views, which these
runs did not have.
