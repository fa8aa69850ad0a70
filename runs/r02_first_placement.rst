Run r02: first placement at R = 2
=================================

The first run of the flow through placement used the RTL of the working
tree just before commit a6bc065, at R = 2, with the floorplan and scan
stitching of the flow. Timing was read at the slow corner with ideal
clocks, scan flops, clock gates, 5% derates and 35 ps of uncertainty.

From the log::

   place: worst setup slack at ss -759.9 ps, total -994425.1 ps

The worst path ran from a lane's bank A read data through the page field
select, seven wire buffers across the macro and the length decode into
the lane's bit buffer register (-614.5 ps on that path alone). The wire
buffers show that the read data pins are far from the decode logic.

The lanes and the back end were restructured after this run (the back
end to registered one-hot list selects and a flop-driven packer head).
A later placement of the same kind, still at R = 2, read -524.6 ps.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
   * - first placement
     - -759.9
     - -994,425
   * - after the lane and back-end changes
     - -524.6
     - -440,925

No layout picture was kept of this run. The stage that was reached is
detailed placement; nothing after it was run.
