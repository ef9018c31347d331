Release 1.2 patch
=================

Release 1.2 changes the design in the metal layers of the top alone, on the
layout of release 1.1, so ``rtl/``, ``tb/`` and ``design.json`` stay as release
1.1 built them. The change of sources is kept here as patches, which ``make
fix-sources`` applies in this order to a copy in ``build/fix/src``:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - change
   * - ``access_error_rtl.patch``
     - ``rtl/ess_ahb_slave.sv``: ACCESS_ERROR in STATUS bit 3 and CLEAR_ERROR
       in CTRL bit 2, with a register reset synchronously by the slave's reset
       and no enable, as the metal fix builds it
   * - ``access_error_tb.patch``
     - ``tb/ess_tb.sv``: run ``access_error`` and the changed checks below;
       ``design.json``: the run ``+test=access_error +seed=10``
   * - ``access_error_fix.txt``
     - the fix list that ``make fix-top`` wires into the routed top: the
       spares of island ``t11``, their connections and the chain they join

A patch that no longer applies exactly stops the build. The interface
specification (section "Access error") gives the behaviour, and the plan
(section "Metal fix of release 1.2") the gates.

Checks of release 1.1 that change
---------------------------------

Two checks of run ``ahb`` read the bits that release 1.2 gives a meaning. Line
numbers are those of ``tb/ess_tb.sv`` in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 12 30 29 29

   * - line
     - check
     - release 1.1
     - release 1.2
   * - 1312 to 1313
     - "CTRL reserved bits", after a write of 0xFFFF_FFFC
     - CTRL reads 0
     - CTRL still reads 0, since CLEAR_ERROR is not stored; the write also
       clears ACCESS_ERROR, which a STATUS write just before it has set and
       a read has seen as 1
   * - 1319 to 1320
     - "STATUS reserved bits"
     - bits 31:3 read 0
     - bits 31:4 read 0, and ACCESS_ERROR (bit 3) reads 0 after that clear

The run also gains a check that ACCESS_ERROR reads 1 after the ERROR
responses of its section on unmapped offsets, sizes and STATUS writes. Every
other check of release 1.1 is unchanged and passes on the patched design,
among them the STATUS compare after the workload, which sees no ERROR.
