Engine views for the top's clock tree
=====================================

The top's first clock tree was built against engine views written from the
engine's placement, before its own tree. The engine's clock net then had
13,641 sinks and no buffers, and its Liberty view gave the clock pin an
insertion delay of about 11.7 ns. The top's tree balanced its own registers
to that figure:

.. code-block:: text

   [INFO CTS-0102]  Path depth 3 - 97
   [INFO CTS-0901]  Latency 11734.3 - 12446.9 ps, skew 712.5 ps, largest slew at a register 18131.9 ps

The views were written again from the engine's database after its clock
tree (``max_clock_tree_path`` 1.34 ns to 1.82 ns by slew), and the top's tree
rebuilt:

.. list-table::
   :header-rows: 1

   * - figure
     - views from placement
     - views after the engine's tree
   * - tree depth
     - 97
     - 11
   * - latency at the top's registers
     - 11.7 to 12.4 ns
     - 0.6 to 1.9 ns (1.9 ns at the engine's registers)
   * - WNS after the tree
     - -5.65 ns
     - -1.10 ns

The Makefile now writes the engine's views from its routed database by
default (``ENGINE_VIEW_STAGE``), and never from a stage before the tree.
