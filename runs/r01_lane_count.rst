=============================================
R01: first synthesis of the lane, lane count
=============================================

The first synthesis of the whole lane at the slow corner gave 16,016 cells,
3,353 of them registers, with the 10 ns clock met by the synthesis estimate
with 0.10 ns to spare:

.. code-block:: text

   16016 cells, 3353 of them registers, area 745148.3; the clock of 10.00 ns
   is met with 0.10 ns to spare, by an estimate of the layout

The area includes the two SRAMs (569,000 um2). A later netlist, after the last
RTL changes, has 14,833 cells (R04).

``LANES`` was set from these counts. The specification asks for about 90,000
cells and ten SRAMs. The candidates, with the top at its measured 1,432 cells,
are compared below by the sum of the relative errors in cells and SRAMs.

======  ========  =======  ==============  ==============  =========
LANES   Cells     SRAMs    Cell error      SRAM error      Sum
======  ========  =======  ==============  ==============  =========
4       60,764    8        -32.5%          -20%            52.5%
5       75,597    10       -16.0%          0%              16.0%
6       90,430    12       +0.5%           +20%            20.5%
======  ========  =======  ==============  ==============  =========

Five lanes come nearest and keep the die at about 2.15 to 1, where six would
make it 2.6 to 1, so ``LANES`` is 5. No function was added or removed to
reach a size.
