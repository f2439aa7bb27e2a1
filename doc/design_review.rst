=============
Design review
=============

The architecture was reviewed before design work by reviewers who had no part
in it and who were given only the requirements and the plan. They worked
concrete cases through the plan and reported only faults that they could show
with a failing case. A second reading of the plan against the requirements
added the cases S1 to S5. Every fault below is fixed in the specification. The
last column names the testbench run (``+test=NAME``) or the flow run that
shows the fix; the runs are described in the testbench's README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A credit is held from acceptance until the result leaves 17 edges
       later, so a single output register allows one request in 18 cycles,
       5.6% of peak.
     - high
     - A 20-entry result buffer with bypass at the result pins and 20
       credits.
     - ``peak`` (a request accepted in every cycle in steady state),
       ``workload`` (rate figure)
   * - R2
     - Straddling vertical pairs need two beats, the queue grows by one every
       few requests and overflows while requests that cannot stall follow it.
     - high
     - The request port stops on queue space counted against every request
       in stages 0 to 6; the queue entries carry the detail terms.
     - ``conflict`` (result count and order under back-to-back straddling
       pairs)
   * - R3
     - A registered ``out_ready`` either repeats a result or drops
       ``out_valid`` every other cycle.
     - high
     - ``out_ready`` drives the pop, the output register's enable and the
       credit return directly, with 60% of the period inside.
     - ``backpressure`` (each beat taken exactly once under random
       ``out_ready``), placed timing of the ``out_ready`` paths
   * - R4
     - The commit was unsafe across clocks and resets: a ring reset looked
       like a commit of a half-cleared shadow, a core reset lost the toggle,
       the ring could shift while the core copied, and one active set let a
       request mix thresholds and coefficients.
     - high
     - Four-phase handshake with a frozen shadow, a stated wait before the
       next strobe, two active sets with a set number carried from stage 1,
       both ends realigned on either reset, reset values for the active
       sets.
     - ``commit``, ``reset_core``, ``reset_ring``, ``reset_both``
   * - R5
     - With flopped readies and synchronous resets, the first edge of a reset
       completed a handshake, and a ring strobe just after reset was lost.
     - medium
     - ``req_ready``, ``fill_ready`` and ``out_valid`` are gated by the
       asynchronously asserted reset, and so are the ring's strobe inputs;
       the first permitted ring strobe is stated.
     - ``reset_core``, ``reset_ring``, ``reset_both`` (no handshake in reset,
       an access in the first permitted cycle, ring strobes at the first
       edge of a ring reset ignored)
   * - R6
     - Each luma fill word needed its own request bubble, which bounds
       streaming at 43% of peak.
     - medium
     - One pending write in each luma channel, all written in one bubble.
       The streaming bound of two fill words a request is stated in the
       integration notes.
     - ``workload`` (rate with concurrent fills), ``fills`` (longest
       ``fill_ready`` low time)
   * - R7
     - A chroma fill word could wait without bound under vertical content,
       since a request bubble does not reach the chroma banks through a busy
       queue.
     - medium
     - After 16 cycles of waiting the chroma fetch holds one beat for it.
     - ``fills`` (longest chroma write wait)
   * - R8
     - The request format did not scale with the lane count.
     - medium
     - A request carries ``SITES`` sites and gives one result beat; 12 lanes
       needs a one-word luma carry first, which the change reviewed below
       defines.
     - trial synthesis at 4, 8 and 12 lanes (run record); ``make
       bench-lanes``
   * - R9
     - M1, M2 and M8 all run horizontally, so via stacks reached M8 on only
       15% of the rows.
     - high
     - Narrow vertical M5 straps at about 5.4 um pitch join the rails to M8
       and the SRAMs' M4 supply pins.
     - power grid check at floorplan, the sign-off's grid and ir checks
   * - R10
     - The SRAM Liberty charges every clock edge, 3.76 mW a bank, above the
       3 mW assumed.
     - medium
     - Each bank's clock is gated by its access enable; the IR analysis uses
       the Liberty figures.
     - the sign-off's power and ir checks
   * - S1
     - A tag set could overtake luma or chroma fill words still pending in
       their channels, so a request in the next cycle hit the new tag and
       read the old tile's words.
     - high
     - A set tag waits until every earlier write has reached its bank.
     - ``fills`` (request in the first cycle after the set, under
       back-to-back traffic)
   * - S2
     - With eight queue entries the space rule stopped the port at full rate
       with an empty queue, about eight requests in ten cycles.
     - medium
     - Nine entries counting the head, and free entries counted with the
       entry that leaves in the same cycle.
     - ``peak`` (a request accepted in every cycle)
   * - S3
     - Sites on the picture border need samples outside the surface, and no
       unit supplied them.
     - medium
     - The L1 owns the border: it keeps replicated border tiles resident,
       tile coordinates wrap modulo 128, and the sampler does no clamping.
     - ``border`` (windows in every neighbouring tile, tile 127 beside
       tile 0)
   * - S4
     - A ring reset during a commit could leave the core with a mixed set.
     - high
     - The shadow has no reset and stays frozen until the core has finished
       or cancelled the copy, and the copy loads every bit in one cycle from
       a registered enable.
     - ``reset_ring`` (reset started in each ring cycle of the handshake)
   * - S5
     - A commit sent while only the core was in reset was lost or blocked the
       ring, and the master could not tell.
     - medium
     - The ring ignores commits while the core is in reset, without freezing
       the shadow; the first permitted commit after core reset is stated.
     - ``reset_core`` (commit at the first permitted ring cycle)

Review of the routed block
==========================

After the first sign-off the routed block and its documents were read
again against the requirements and the revised limits. Each finding below is
fixed; the last column names the check or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The window file was placed freely, with no region in the floorplan or
       the specification, and its read-port nets reached 107 to 132 um on the
       one-cycle read (run ``r06``).
     - medium
     - One fenced region of 18 x 60 um on the lanes' east side at
       mid-height, holding the window file's cells found by query, given in
       the specification's floorplan section.
     - ``make layout-figures`` (region, cells inside, edge lined by lanes,
       read-port slack and longest net), run ``r08``
   * - L2
     - VSS dropped 1.32% against 0.35% on VDD (run ``r05``), and 1.36%
       against 0.51% with 3 mW charged to each SRAM: the west VSS strap of
       the east bank channel lay in the SRAM halo with no via to the rails.
       The flow's own drop analysis read 10.8% at default activity.
     - medium
     - M5 straps offset so that each bank channel holds two whole pairs;
       the flow's analysis removed, the sign-off's ``ir`` check judges the
       drop.
     - sign-off ``ir``, run ``r08``
   * - L3
     - The plan's double-width clock trunk is no legal width on M5 and M6,
       and stayed an open item.
     - low
     - The trunk rule is double spacing at minimum width, with the cost of
       the legal wide trunk measured in run ``r04``.
     - run ``r04``
   * - L4
     - Five reads in the RTL could pass an array end, where simulation gives
       x and the netlist any value, and equivalence treated them as
       don't-care.
     - medium
     - Every read defined (padded arrays, one-hot selects); the proof
       compares x strictly and stops on any undefined value.
     - ``make equiv``, the bench
   * - L5
     - The layout picture showed the supply straps and little else.
     - low
     - The picture draws each unit in its own colour with the SRAMs, the
       window file region, pins and M7 bands.
     - ``make picture``

Review of the 12-lane change
============================

Defining 12 lanes changed the architecture: a luma carry between
consecutive requests, a second bank cycle for a request that does not
continue its predecessor, and read ports scaling as three a site. The
change was reviewed before its RTL was written, by a reviewer who had no
part in it and was given only the requirements and a description of the
change, working concrete request sequences through it. The faults found are
below, each fixed in the specification and the model; the runs named are
the 4- and 12-lane testbench runs of ``make bench-lanes`` and the model's
tests.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At 12 lanes, tile column 10 resident and 9 not: P = (tx 10, sx 6)
       hits, A = (tx 10, sx 0) misses and skips its luma reads, and B =
       (tx 10, sx 3) continues A and takes column 0 from P's stale carry, so
       its site 3 is wrong in every row.
     - high
     - Every well-formed request reads the luma words of its resident tiles
       and loads the carry from word m whenever that word's tile is
       resident, hit or miss.
     - model test ``test_carry_after_a_miss``
   * - C2
     - (tx 5, sx 21) then (tx 5, sx 24): read literally, "sx larger by 3"
       lets a malformed request continue, so the port's ready and the
       result time differ between readings.
     - medium
     - A request continues only the single successor position of a
       well-formed predecessor.
     - model test ``test_malformed_successor``
   * - C3
     - In a walk where no request continues, a luma fill's request-port
       bubble falls into the cycle already forced to 0 after a held
       request, and frees no bank cycle.
     - medium
     - The fill keeps asking until its write is done; a bubble in a cycle
       that was already 0 does not count.
     - not covered by a committed run: a 12-lane case under a saturated
       stream of requests that never continue passed on the RTL and failed
       on a copy without the retry, outside the repository
   * - C4
     - Vertical walks of three H requests need B = 3, so the rate of
       requests that never continue is 33%, not 50% whatever their beats.
     - medium
     - The specification says at most 50%.
     - fetch table
   * - C5
     - A request that does not continue must hold sample 5 of word m-1
       while its predecessor loads the carry at the same edge; the load
       order was not written.
     - low
     - The carry register's load order is given as a table.
     - 12-lane ``workload`` and ``border`` runs
   * - C6
     - Nine read ports and a lane array 1.5 times as wide were given no
       timing or floorplan figure.
     - low
     - The specification states that 12 lanes is built and tested but not
       laid out, with the size estimate: 76% utilization in the 8-lane
       outline.
     - synthesis at 12 lanes
   * - C7
     - The claim that the rate target binds at 8 only was an
       interpretation of the requirements.
     - low
     - The target is shown met at every size by the rules (59.8%, 80.2%,
       75.9%), and the 12-lane workload is called a variant.
     - fetch table, ``make bench-lanes`` workload runs

