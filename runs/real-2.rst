real-2: kept scan enable buffers stop the placer
================================================

The same netlist as real-1, with scan enable fed through 639 buffers of 64 flops each, grouped by clock net and marked dont-touch so that the placer's buffer removal would keep them. The floorplan passed. Global placement reached its first timing-driven round after 5 minutes and then failed at once::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_en_buffer_92/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

The resizer needs to buffer the 639 loads of the port's net, and a dont-touch load pin forbids it. Without dont-touch the placer's buffer removal would have put all 38,000 loads back on one net.

Scan enable is now left open at the floorplan and connected when the chains are stitched after global placement: one BUFx4 for every 64 flops along a chain, placed at their centroid, so the resize step buffers a net of a few hundred loads from the port. The flow's constraints leave scan enable untimed, so global placement loses nothing by not seeing it.
