R1: first synthesis and the planned size
========================================

The first synthesis of the complete RTL (commit c6a1a0f, ``make synth``) at
SS with LVT first and SLVT allowed gave:

.. code-block:: text

   all cells                         28099
   standard cells                    28089
   logic cells                       22473
   flops                              5516
   clock gates                         100
   macros                               10
   standard cell area um2           4139.5
   SLVT share of cells %               4.5

The plan expected about 50,000 placed cells and 7,000 um2 with four combiner
lanes. The count is 44% lower, which is less than half off, so the plan keeps
``COMBINER_LANES = 4`` and the specification's outline is derived from this
area (core 238.3 by 147.2 um at 53%). Two lanes would save about a quarter of
the combiner but cannot meet the partial-load ratio (design review row 8).
The sign-off ceiling of 100,000 cells is far away.
