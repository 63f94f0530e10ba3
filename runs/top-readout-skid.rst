Top readout: skid register for rdo_ready
========================================

After the top's clock tree, the worst setup path at SS ran from the
``rdo_ready`` port through the load select of the 135 readout output
registers (run top-cts-2):

.. code-block:: none

   rdo_ready (in)                    1127.54
   _11431_/Y (OAI21x1)        83.11  1269.23   load, 55 um west of the centre channel
   wire5386/Y (BUFx16f)       29.74  1377.10   fanout 19
   _13012_/Y (NOR2x2)         81.77  1458.86
   rdo_data[36]$_DFFE_PP_/D          1489.55
   slack (VIOLATED)                   -41.04

The port's budget (50%, 470.5 ps) counts from the mean clock arrival, 642 ps
with the late derate, while the output registers sit behind their own clock
gate and were captured at 553 ps with the early one. A first fix clocked that
gate's branch 32.9 ps after the top's mean with two delay stages (run
top-cts-3). The rdo_data paths then passed, but the 16 one-hot read-select
registers and the pointers, which also take ``load``, read -28.3 ps, and the
later branch cost 3,649 hold buffers, past the resizer's default limit of 20%
(RSZ-0060).

The FIFO now ends in a head register and a skid register. The skid register
copies the head in every cycle in which it is empty, and its valid flag is the
only register in the FIFO that takes ``rdo_ready``. The head register's load
depends on registers alone. The interface is unchanged: a word moves when
``rdo_valid`` and ``rdo_ready`` are both high, with no gap while
``rdo_ready`` stays high. The delay stages were taken out again.

================================== ============ ============ ============
Figure (trig_top, after the tree)  top-cts-2    top-cts-3    top-cts-4
================================== ============ ============ ============
Setup WNS at SS                    -41.0 ps     -28.3 ps     0.0 ps
Setup TNS at SS                    -2.14 ns     -0.43 ns     0
Hold WNS at FF                     -0.3 ps      0.0 ps       0.0 ps
Hold buffers                       3,348        3,649        3,199
Standard cells                     18,272       18,563       18,469
================================== ============ ============ ============

The bench, coverage and mutants ran again on the new RTL (run so_mut_skid):
all ten bench runs pass, 30 of 30 and 20 of 20 mutants are caught, and
coverage is 99.4% of lines and 98.4% of branches.
