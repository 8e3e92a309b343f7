First routed partition and its sign-off trial
=============================================

Run q10 took the partition of run q9 through detailed routing (``flow/route.tcl``, 8 threads,
seed 7). The router started from a global route without overflow and converged in four
optimization passes, in about 30 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 519.
   [INFO DRT-0199]   Number of violations = 364.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.

The first attempt lost its result after routing, because filler placement stopped with
``DPL-0050 No fillers found for LVTN``: a row that holds LVT or SLVT cells needs the filler of its
own flavour. Fill now runs in the final stage, with the fillers of all three flavours, and the
routed database is written before it.

After extraction, setup was +102.4 ps at SS, 92 ps better than the estimate at global route. A
full sign-off run on a copy of this layout (``-D build=build/trial_q``) passed ``lock``, ``size``,
``structure``, ``design``, ``equiv``, ``grid``, ``lvs``, ``macros``, ``corners``, ``placement``,
``routing``, ``coverage``, ``constrained``, ``clocks``, ``exceptions`` and ``sdc``, and found four
faults.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause
     - Fix
   * - ``electrical``
     - 46 ports meet logic with no buffer between
     - no stage buffered the ports
     - ``buffer_ports`` at the start of the tree stage
   * - ``parasitics``, ``power``, ``ir``
     - 10 nets without parasitics; ``instance scan_out\[3\]_buffer:A not found``
     - the scan-out buffers were created in the database with brackets in their names, which it
       keeps unescaped, so the extracted nets did not match their pins
     - the buffers are named ``scan_out_buffer_N``
   * - ``crossings``
     - 434 crossings without a ``[[crossing]]`` entry
     - none listed yet
     - entries for the event FIFO's enable, pointers, resets and words
   * - ``slack``
     - hold -205 ps (SS) to -239 ps (FF) from ``evt_addr[0]``
     - the trial was judged with the new event budget (below), which its layout predates
     - the next run is built with it

The top's first tree (run t4, below) showed that the event clock reaches a partition's
``evt_clk`` pin about 200 ps after the top's port at SS, while the event ports keep a minimum
input delay of 0 against that port's edge, because the top has no register of its own on the
event clocks. The partition's hold time at those pins (58.5 ps in its view) then failed by 217 ps
at the top, and the top's hold repair placed its delay cells in the 2 um margin between the die
edge and the partition, where detailed placement could not legalize them (``DPL-0036``). The
partition now holds its event inputs and ``scan_in[0]`` 250 ps past its own mean clock arrival
(``set_input_delay -min -250``), so the delay sits inside the partition, next to the event FIFO,
where there is room.
