Engineering change of the top: register map 1.1
================================================

Release 1.1 adds the FRAMES_READ register and moves the register map's revision in ID to 2. The
change is made on the released layout of ``flx_top`` as a functional engineering change (ECO).
The RTL and the flow of release 1.0 are not edited, so that ``make`` still rebuilds the 1.0
databases exactly, and the four partitions keep the released ``flx_quadrant`` and its views. The
changed layout is ``flx_top_eco1``, with its own build folder and sign-off configuration; its
module and GDS cell are still ``flx_top``.

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change
   * - FRAMES_READ (0x028)
     - New, read-only, reset 0. Counts one for each buffer that the frame reader releases, and
       wraps at 2^32. CLEAR bit 4 clears it with FRAMES, OVERRUNS and STROBE_ERRORS.
   * - ID (0x000)
     - Reads 0x464C5802. The low byte is the register map's revision (1 in release 1.0).
   * - 0x028
     - Answers OKAY on a read. A write still answers SLVERR, as for every read-only register.

The counter stands in ``flx_sequencer`` beside FRAMES and OVERRUNS, on the ungated ``core_clk``.
It counts a cycle in which the frame reader releases a buffer that is full (``reader_release``
and ``buffer_full``), the same cycle in which the sequencer clears that buffer's full flag. The
release pulse lasts one ``core_clk`` cycle, since the gate of ``buffer_clk`` stays open while a
buffer is full, but the count does not rely on it: a longer pulse would find the flag already
clear. The clear is the rising edge of the register file's two-cycle clear request, and it wins
over a release in the same cycle, exactly as for FRAMES. The register file in ``cfg_clk`` reads
the counter like FRAMES, as an ordinary timed path between the related clocks (``cfg_clk`` runs
at half the rate of ``core_clk``, edge-aligned). All 32 bits are sampled at one edge, and a
count at the edge that loads ``axil_rdata`` shows in the next read.

The patches are ``eco/flx_top_eco1.rtl.patch`` (``flx_sequencer``, ``flx_axil_regs`` and
``flx_top``) and ``eco/flx_top_eco1.tb.patch`` (the testbench). The build applies them to copies
of ``rtl/`` and ``tb/`` in ``build/flx_top_eco1/src``.

Method
------

1. The patched RTL is synthesized with the released synthesis script. That netlist is the
   ECO's reference (sign-off's ``files.synth``).
2. ``flow/eco_cones.py`` compares it with the released synthesized netlist. Synthesis maps the
   whole top afresh, so gate names and structure differ throughout, while register and port
   names stay. Each net of both netlists is therefore identified by its support (the
   registers, macro outputs and input ports that it depends on) and by its values over 65,536
   states of them, drawn alike in both by name. Half the states are random. In the other half
   each bus holds a random word whose low bits are a run of ones, so that carries and
   comparisons of counters are exercised. A register input or output port whose values differ
   has changed. For each changed input and each new register, the new cone is copied down to
   nets whose support and values the released netlist already has, on cells that the routed
   database still holds. The script writes the copy as netlist edits (``patch.tcl``). Equal
   values are evidence only, and sign-off's equivalence check of the changed layout against the
   patched netlist is the proof.
3. ``flow/eco1_flx_top.tcl`` reads 1.0's ``build/flx_top/final.odb`` with its extracted
   parasitics, removes the fill, and applies the edits: new cells and nets, the changed inputs
   reconnected, and the cells of the old cones that drive nothing any more swept.
4. New registers take the scan flop of their size (as the floorplan stage swaps every flop) and
   hang on the nearest leaf of their own clock's tree, found by tracing buffers back to the
   clock port, so that no gated leaf is taken. A leaf takes new sinks only up to the largest
   sink count of any leaf of that clock. The new registers join a chain of the same clock as one
   segment, in front of the chain flop nearest to the first of them, in nearest-neighbour order.
   The chain's end is unchanged, and the stitch report gets the chain's new length. Each new
   register takes the scan enable of its nearest chain flop, at most four new loads to a net,
   since the enable's buffer tree was sized for its own loads.
5. New cells start at the centre of the placed cells that they connect to. Repair then runs
   with the released margins (slew and capacitance 10% below the Liberty limits, setup at 0 ps).
   Released cells are marked do-not-touch for it, so they are neither resized nor removed. Hold
   is repaired with buffers only, at 10 ps, the partition's margin; the released top's repair
   margin was 3 ps and its fast-corner hold 2.3 ps, so its worst paths gain buffers in front of
   released flops. Only cells that the start database does not hold move in legalization.
6. Every net whose pins changed, or that touches a new or moved cell, loses its wires and is
   routed again by incremental global routing and detailed routing. The database is written
   before any extraction, which would drop the router's patches.
7. Fill, the netlist, the extraction, the timing reports and the GDS come from the released
   final stage and GDS script, unchanged.

Checks
------

``signoff/flx_top_eco1.toml`` includes the locked limits of ``flx_top`` and names the released
partition as its macro. Its ``[frozen]`` table compares the layout with 1.0's final database
(ports, pins, pin order, outline, placement and the partitions), and its goals bound the cells
added, cells moved and nets rerouted. The project's own checks run on the changed layout as on
1.0's: the scan flush through every chain, the four-state check of the patched RTL, flat timing
with the released partitions, the clock report at both corners, the layout targets and the
combined drop.
