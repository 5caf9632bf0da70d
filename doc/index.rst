============
Roskilde-NSC
============

Roskilde-NSC is a 1,024-neuron spiking network simulator on IHP SG13G2 at
100 MHz. Its documents are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - ``specification.rst``
     - architecture, data flow, memories, throughput and latency, clocks,
       resets, test, floorplan and grid summaries, sizes and margins
   * - ``interface.rst``
     - ports, SPI frames, register map, step and input timing, bulk load,
       BIST use, resets and the outcome where requests meet
   * - ``numerics.rst``
     - number formats, neuron equations, exponential table, interpolation and
       the parameter map
   * - ``floorplan.rst``
     - floorplan, pad map
   * - `power.rst <power.rst>`_
     - user guide for the power grid: ring, straps, rails and the SRAM grid with
       their sizing, top-metal density with fill, the burst load, drop map,
       pad currents and electromigration results of the best routed database
   * - `pad_map.rst <pad_map.rst>`_
     - the board's pad map: pad numbers, bond pad positions and opening, pitch,
       supplies, drive and load, use in test mode and the held sites
   * - ``design_review.rst``
     - findings of the design review, their fixes and the tests that cover
       them
   * - `integration.rst <integration.rst>`_
     - user guide for the integrator: clocks, reset sequence, SPI and BIST
       use, the reserved corner and held pad sites, hand-off views and port
       timing
   * - ``release_notes.rst``
     - the release's state: what passes sign-off, what does not, with its
       figure and cause
   * - ``verification_plan.rst``
     - the bench runs, and the run or check that covers each reset
       requirement, design review finding and throughput figure
