.. ------------------------------------------------------------------
.. 012_corr_rebuild_signoff.rst      Partition rebuilt and signed off again
.. ------------------------------------------------------------------

=====================================================
Run 012: atr_corr rebuilt from the RTL and signed off
=====================================================

.. image:: images/012_corr_final.png
   :width: 600

1 Run
=====

The partition was rebuilt under make from its sources at commit
``46fd3d8``, from synthesis to GDS and its abstract, with four threads a
stage. The whole sign-off ran once on the result (``final.def``
``991a085a``, ``final.gds`` ``894b3884``, ``synth.v`` ``73e2f153``).

The RTL change behind the rebuild is in the bank port decode. The mutation
check reads the RTL through a front end that took two writes through
variable part-selects of one vector in one process as the first write
only. With no mutant on, every run of the testbench then failed on that
reading, and the check could not count mutants. Both bank decoders now
write each bank through a constant slice. The function is the same, and
the equivalence and RTL checks passed on the new netlist.

2 Results
=========

The following table gives the main figures of the run.

==============================  =============
Figure                          Sign-off
==============================  =============
Setup slack, func, slow         +0.311 ns
Setup slack, func, fast         +0.754 ns
Hold slack, func, fast          +0.143 ns
Setup slack, shift, slow        +28.728 ns
Hold slack, shift, fast         +0.143 ns
Clock skew                      0.083 ns
Mean clock arrival              1.068 ns
Clock slew at registers, typ    48.2 ps
Placed cells                    17,109
Utilization                     62.2%
Static IR drop                  0.18%
Power, workload                 21.7 mW
DRC markers                     0
Lines and branches covered      99.3% and 98.5%
==============================  =============

The flow's own figures at the finish stage were +0.335 ns of setup slack
at the slow corner and +0.117 ns of hold slack at the fast one.

3 Failures
==========

Two checks failed:

.. code-block:: text

   FAIL  mutants      0 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
           fail control: 60 % (at least 70), 12 of 20 caught
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for atr_corr

The mutation survivors sit in the peak list (insertion and the same-lag
compare), the sequencer's finish count, the spectrum chip select and the
bank write decode. They are answered with testbench checks, not by
changes to the design. The record row is written by a later run.

4 Not checked
=============

Density was not checked by the DRC run. The IR drop is static, with the
supplies taken as ideal at the partition's TopMetal1 pins.
