mvr4-pass-1: release 4.0's first full pass
==========================================

The first full pass ran the flow of commit 3c6198e on the RTL of commit
6bd627a to GDS (``make mvr4``) and then sign-off's whole run of
``signoff/mvr4.toml`` (``make signoff-run-mvr4``, 1,395 s, peak 13.75 GiB).
It ended SIGNOFF FAIL with 30 checks passed. Two items failed:

- The record check found no rows for the level in ``runs/signoff.csv``, since
  the level had never been recorded.
- Hold into the SRAM inputs at the fast corner was below the margin that the
  release must keep, though not below zero.

Every other figure was within its limit. The power goal passed with
67.219 mW, and functional setup at the slow corner was +0.879 ns. The
equivalence, crossings, structure and rtl checks accepted the 179 gates.
The power by kind is the trial's (run mvr4-trial-1), whose detailed route
gave the same 67.219 mW on the same netlist, and so is the picture: this
pass's own layout was rebuilt with the fix below and is not kept.

.. image:: mvr4-trial-1.png
   :alt: Power density of release 4.0's first pass, from the trial's detailed route

The thin hold path, from sign-off's report at the fast corner:

.. code-block:: text

   Startpoint: u_control.table_write_address[3]$_SDFFE_PP0P_
   Endpoint: u_reader.u_table_fg.u_macro
     0.6902 ^ clkbuf_leaf_28_clock_column/X (sg13g2_buf_4)
     0.6918 ^ u_control.table_write_address[3]$_SDFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
     0.9484 ^ rebuffer634/X (sg13g2_buf_4)
     1.2168 ^ u_reader.u_table_fg.u_macro/A_ADDR[3] (RM_IHPSG13_2P_256x16_c2_bm_bist)
     0.7732 ^ clkbuf_leaf_20_clock_column/X (sg13g2_buf_4)
     0.8332 ^ clock_sram_1_buffer/X (sg13g2_buf_8)
     0.8494 ^ u_reader.u_table_fg.u_macro/A_CLK (RM_IHPSG13_2P_256x16_c2_bm_bist)
     0.3401    1.1853   library hold time
     0.0315   slack (MET)

The table's clock pin has a leaf of its own (J1) and comes 0.16 ns after the
address register's clock. The trial tree had given this input 0.10 ns with
the placement's estimate (run mvr4-trial-1), and the repair on the global
routes saw no need for more. Detailed routing then took 0.07 ns of it,
which is what release 2.0's repair comment in ``flow/7_global_route.tcl``
records for the SRAM inputs. The derivative met the same loss with the
setting ``FLOW_SRAM_HOLD_GUARD = 0.1``, which adds 0.1 ns of hold
uncertainty on the SRAM clock pins for that repair alone. Release 4.0 takes
the same setting (commit 81fa297), and run mvr4-pass-2 followed.

========================  ==============  ==============
Figure                    mvr4-pass-1     Limit
========================  ==============  ==============
Power, busiest line       67.219 mW       72.5 mW
Setup, func, slow         +0.879 ns       >= +0.35 ns
Hold, fast (worst)        +0.031 ns       >= 0
SRAM-input hold, fast     +0.031 ns       >= 0.083 ns
========================  ==============  ==============

Power by kind, in mW, from the trial's detailed route on the same netlist
(run mvr4-trial-1), whose total equals this pass's:

===================  ============  ============
Kind                 Release 2.1   mvr4-pass-1
===================  ============  ============
SRAM macros          35.460        35.460
Clock-tree buffers   12.591        8.511
Clock gates          0.032         0.343
Registers            26.695        16.936
Combinational cells  4.927         5.073
Hold delay cells     0.549         0.586
Spare cells          0.317         0.310
Total                80.572        67.219
===================  ============  ============
