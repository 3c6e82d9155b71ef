density-1: the kit's density rules on the release GDS
=====================================================

Sign-off's DRC check does not judge density, so the kit's own deck was run
with only its density rules (``run_drc.py --density_only``, 8 threads,
1,087 s) on the merged GDS of release-1 (commit 1fa5309). The block carries
no Activ or metal fill, and every rule that sets a least density fails.

.. code-block:: text

   ERROR | Violated rules are : {'M3.j', 'M1.j', 'M3Fil.h', 'M4.j', 'M2Fil.h', 'TM2.c', 'AFil.g',
                                 'M5Fil.h', 'M1Fil.h', 'M4Fil.h', 'M5.j', 'M2.j'}

====================  ===============  ==========================  ==============
Layer                 Global density   Least in an 800 um window    Kit's minimum
====================  ===============  ==========================  ==============
Activ                 32.7%            not failed                   35% global
Metal1                24.7%            20.2%                        35% / 25%
Metal2                17.6%            10.4%                        35% / 25%
Metal3                20.5%            11.6%                        35% / 25%
Metal4                19.5%            10.6%                        35% / 25%
Metal5                9.1%             6.3%                         35% / 25%
TopMetal2             0%                                            25% global
====================  ===============  ==========================  ==============

No rule that sets a greatest density failed. TopMetal2 belongs to the chip,
and the window rules count fill, so every failure is one that the chip's
fill step over the block's area removes. The LEF abstract blocks Metal1 to
Metal5 and TopMetal1 for routing, not for fill. The block was not checked
with fill inserted.
