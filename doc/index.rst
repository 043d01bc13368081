tarawera-pktz
=============

tarawera-pktz is the downstream subcarrier packetizer of a point-to-multipoint
coherent hub DSP. It queues Ethernet packets for up to 64 leaves in a shared
buffer, schedules them onto eight subcarrier lanes in groups of 1, 2 or 4, and
sends each lane's frames as symbol labels at 1.125 GHz. It is built in ASAP7
as a top and a lane partition placed eight times.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   queue_pipeline
   top_units
   lane
   design_review
   integration
   release_notes
