Taree decoder documents
=======================

The Taree decoder is the entropy and move-to-front stage of a bzip2
decompression engine, one flat block on ASAP7 at 800 MHz. Start with the
interface if you connect to the block, and with the specification if you
work inside it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - document
     - contents
   * - `Interface <interface.rst>`_
     - ports, beat formats, registers, errors and resets
   * - `Specification <specification.rst>`_
     - units, unit boundaries, speculation rules and front-end buses
   * - `Front end <front_end.rst>`_
     - input stage, table loader, group scheduler and merge
   * - `Decode lanes <lanes.rst>`_
     - lane loop, long codes, confirmation and replay
   * - `Back end <back_end.rst>`_
     - run counter, move-to-front list and packer
   * - `Speculation protocol <protocol.rst>`_
     - the model-checked ordering rules of the lanes
   * - `Floorplan and clocking <floorplan.rst>`_
     - outline, macro placement, pins, power grid, clocks and scan
   * - `Budgets <budgets.rst>`_
     - throughput and first-byte latency budgets
   * - `Memory map <memory_map.rst>`_
     - every table entry's macro, word and field, and the macro area
   * - `Hand-off views <handoff.rst>`_
     - the views that the flow writes for chip integration, and what each rests on
   * - `Integration notes <integration.rst>`_
     - outline, pins, clocks, resets, ring, scan and power for the tile
   * - `Design review <design_review.rst>`_
     - faults found in the architecture, their fixes and the runs that cover them
