r04: the mutation check's RTL reader lost the delay writes
============================================================

The first mutation run (commit 6a713ab, MAC_COUNT 4) stopped before drawing any mutant, because the
workload failed on the RTL as the mutation check reads it:

.. code-block:: text

   error run: with no mutant on, run test=workload,seed=1 of cwe_tb does not pass on the RTL as Yosys
   reads it: model: cycle 87: output of the frame at cycle 73 is 0348f728 (q,i), expected one of
   01a4fb94 0140ffd0

The same bench passed on the RTL in the simulator and in Verilator. Each unit was swapped in turn for
its reading by that front end, and only ``cwe_ahb_regs`` failed. A short test of that unit alone showed
the cause: a write to DELAY1 read back as zero, because the register process wrote the delays through a
variable part-select (``delay[6 * lane +: 6]``) beside an asynchronous reset, which that reader drops.
The configured delays therefore never reached the sample domain.

The delay registers were rewritten as one register per lane with a decoded enable (commit f789163).
The unit test then read back 0x15 in both readings, and the next mutation run passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 210 s
   note: survivor 90 (control): rtl/cwe_power_iter.sv:250: u_power_iter.scaled_read stuck at 1
   note: survivor 99 (control): rtl/cwe_ctrl.sv:92: u_ctrl.start inverted ...
   note: survivor 104 (control): rtl/cwe_cdc.sv:67: u_cdc.u_cfg_req_sync.q stuck at 0 ...

Six survivors were listed (two of them only in test mode), and each needs a better test. The equivalence
check had proved the synthesized netlist equal to the RTL before this change, so synthesis read the
part-select correctly, and the difference was confined to that one front end.

At MAC_COUNT 2 the draw left seven survivors (5, 9, 90, 91, 99, 100 and 105). Commit 97a8497 added a
test for each one that a test can reach: a ``test_mode`` run (SRAMs held disabled give a unit weight in the
largest-diagonal lane, and the reset bypass clears the outputs at once), INT_LEN changed in
mid-integration in ``lengths``, and APPLY with ``clk`` stopped in ``ahb``. The caught share rose from 28
of 30 and 15 of 20 to 29 of 30 and 18 of 20. Three survivors are left, because no input shows them:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no test reaches it
   * - 9
     - the test enable of the shadow clock gate of weight 13 stuck at 1
     - the shadow register is read only at the swap after a load, and its input does not change between
       the load and the swap
   * - 90
     - the filled flags never reset
     - stale flags reach only the first operand copy after rst_n, which no pass uses
   * - 91
     - ``scaled_read`` stuck at 1 in the power iteration
     - where the tag would be 0 the pipeline holds entry (0, 0), and only the row sum is loaded, which the
       next product loads again
