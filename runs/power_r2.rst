Fill and BIST power against full load
=====================================

Review R2 asks that no operation draw more macro power than full load. The
project's power script (``make power``) simulates windows of 4,096 cycles
of the bench on the routed netlist, reads the activity with the extracted
parasitics at the typical corner, and takes the macros' power from counted
clock edges times the Liberty access energies.

On the layout of commit 87388c8 (one lane, fill of two banks a cycle, BIST
on a pair of banks every cycle):

=========  ==============  ===========  ==========
Window     Std cells (mW)  Macros (mW)  Total (mW)
=========  ==============  ===========  ==========
full       29.166          16.730       45.895
idle       3.314           0.010        3.324
partial    11.416          2.381        13.796
fill       9.185           22.868       32.053
bist       5.607           23.053       28.661
=========  ==============  ===========  ==========

Idle (11.4% of full load's standard-cell power) and partial load (30.1% of
its total) met their targets. The fill (137% of full load's macro power) and
the BIST (138%) did not. The plan's two banks at a time were sized against
29 mW of macro power at full load with two lanes; one lane reads the table
half as fast, so full load draws only 16.7 mW.

Commit 29a92ab fills one bank a cycle (12,288 cycles) and issues one BIST
operation every other cycle (143,472 cycles). Rebuilt layout, same script:

.. code-block:: text

   PASS idle standard cells / full load standard cells: 3.188 / 29.203 mW = 10.9% (at most 15%)
   PASS partial load total / full load total: 13.736 / 45.933 mW = 29.9% (at most 60%)
   PASS table fill macros / full load macros: 11.439 / 16.730 mW = 68.4% (below 100%)
   PASS memory BIST macros / full load macros: 11.518 / 16.730 mW = 68.8% (below 100%)

Static drop at 1.25 times each window's power, fed at the five TopMetal2
taps per rail (``make ir-drop``): full load VDD 0.544%, VSS 0.499%; fill VDD
0.273%; BIST VDD 0.252% (limit 2%).

Not covered: power comes from windows of 16 lines, not whole frames, and
glitches are not counted. The flow's parasitics leave out 781 reset-buffer
and synchronizer cells whose names hold a slash.
