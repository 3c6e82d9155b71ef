mvr4-pass-2: release 4.0 closed, SIGNOFF PASS with the power goal
=================================================================

The closure run is run mvr4-pass-1's flow with one more setting of the
release's build, ``FLOW_SRAM_HOLD_GUARD = 0.1`` (commit 81fa297). Only the
global route and the stages after it ran again. The repair on the global
routes then saw the SRAM inputs with 0.1 ns more hold uncertainty and put
delay cells on them alone. Sign-off's slack, electrical and power checks on
the result (90 s) gave the figures below, and the whole run with
``--record`` (1,467 s, peak 13.92 GiB) ended SIGNOFF PASS with 30 checks
passed and its 16 figures written to ``runs/signoff.csv``. The filled
layout's whole run (``signoff/mvr4_fill.toml``, 1,541 s, peak 16.2 GiB) ran
beside it and failed only TM2.c, which is listed as pending with release
1.2's reason.

.. image:: mvr4-pass-2.png
   :alt: Power density of release 4.0 signed off, in the workload's busiest line

The picture is the signed-off layout's power density in the busiest line,
on run power-1's colour scale. The lanes run cooler than release 2.1's, and
the line reader's column, whose macros and registers were not gated, is
unchanged.

.. code-block:: text

   PASS  goals  power_mw: 67.378 (at most 72.5)
   SIGNOFF PASS mvr4: 30 passed; not applicable: rebuilt, levels, faults, record

=================================  ==============  ==============  ==============
Figure                             Limit           mvr4-pass-1     mvr4-pass-2
=================================  ==============  ==============  ==============
Power, busiest line, typ           <= 72.5 mW      67.219 mW       67.378 mW
Setup, func, slow / typ / fast     >= +0.35 ns     +0.879 ns       +0.568 / +2.328 / +2.980 ns
Setup, shift, slow                 >= 0            not read        +14.583 ns
Hold, fast (worst)                 >= 0            +0.031 ns       +0.132 ns
SRAM-input hold, fast              >= 0.083 ns     +0.031 ns       +0.194 ns
=================================  ==============  ==============  ==============

The SRAM-input hold is the least of sign-off's per-endpoint hold slacks into
the 698 macro inputs that a register drives (``timing/func/fast_1p32V_m40C/
sta.tsv``), 0.194 ns from the core control's table write data into the
foreground table's A_DIN[15], the same in shift mode. The own report
``make mvr4-sram-hold SRAM_HOLD_STAGE=9_final`` with sign-off's fast
parasitics reads the same 0.194 ns. The worst hold of all is 0.132 ns, a
scan path in lane 0. Setup at the slow corner fell by 0.31 ns, to a line
buffer's read data into the background table's address, which still leaves
0.22 ns over the release's floor.

Power by kind, in mW:

===================  ============  ============
Kind                 Release 2.1   mvr4-pass-2
===================  ============  ============
SRAM macros          35.460        35.460
Clock-tree buffers   12.591        8.512
Clock gates          0.032         0.343
Registers            26.695        16.930
Combinational cells  4.927         5.043
Hold delay cells     0.549         0.781
Spare cells          0.317         0.310
Total                80.572        67.378
===================  ============  ============

By group, the register power of the gated groups fell as follows (the
breakdown of this layout against run power-1's, in mW): valid map rows
7.869 to 0.881, queue entries 2.618 to 1.162 (entry 0 still loads on every
pixel), the core control's settings copy 0.529 to 0.014, the lanes' pass
settings 0.405 to 0.011, the counts 0.208 to 0.002 and the snapshot 0.161 to
0.007. The clock buffers' share is not split between groups.

The guard's delay cells cost 0.16 mW. Of the 13.19 mW saved, the registers
give 9.77 mW and the clock buffers 4.08 mW, and the 155 new gates cost
0.31 mW. Each lane now takes 11.06 to 11.50 mW, against 13.86 to 14.50.

The own checks on the same layout (``make mvr4-checks``) all passed: scan
shift through the 8 chains, the four-state reset with 177 gate enables, the
clock tree (core clock 1.652 to 1.998 ns at the slow corner and 0.700 to
0.856 ns at the fast one, skew 0.346 and 0.156 ns), the grid at 1.25 times
the peak (drop 0.347% on VDD and 0.378% on VSS, worst tap 16.95 mA, Metal1
0.386 mA/um), the SRAM input registers and the spare check (35 clusters,
farthest register 229.6 um, 28 SRAM clock pins on 28 leaves).
