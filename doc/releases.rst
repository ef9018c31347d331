=========================
Bugaboo-ESS release notes
=========================

Releases are named by the commit that was built from a clean checkout and
signed off. The README gives the commit and the run of the latest release.

Release 1.2
===========

Release 1.2 adds ACCESS_ERROR, a sticky bit in STATUS that records every
transfer that the AHB-Lite slave answers with a two-cycle ERROR, and
CLEAR_ERROR in CTRL, which clears it. The loader reaches the slave through a
bridge that posts writes, so a refused table write never reached software in
release 1.1, and the old table stayed in use unseen. The interface
specification (sections "Registers" and "Access error") gives the behaviour.

The change is made in the metal layers of ``ess_top`` alone, from the spare
cells of island ``t11``, on the layout of release 1.1. Every cell keeps its
place, the ports, pins, outline and clock tree are unchanged, and
``ess_partition`` is that of release 1.1. The spare flop that holds the bit is
threaded into the top's ``clk_fabric`` scan chain (scan bit 35), which grows
from 248 to 249 flops. The plan's section "Metal fix of release 1.2" gives the
gates, and the integration notes give the changed masks.

Register behaviour in release 1.1
---------------------------------

In release 1.1 STATUS bit 3 and CTRL bit 2 are reserved. STATUS bit 3 reads 0,
a CTRL write ignores ``hwdata[2]`` and CTRL bit 2 reads 0. A transfer answered
with ERROR leaves no trace in any register, so software learns of a refused
write only from the response itself, which a posting bridge drops. Everything
else in the register map, the responses and the resets is the same in both
releases.

Release 1.1
===========

Release 1.1 adds islands of spare cells to both levels, for fixes in the metal
layers alone (plan, section "Spare cells"). The RTL, the synthesized netlists,
the outline, the pins and the scan chains are those of release 1.0.

Release 1.0
===========

The first signed-off release of both levels.
