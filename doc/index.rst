============
Blantyre-L1D
============

Blantyre-L1D is the 32 KiB, four-way, write-back L1 data cache of one
application core, built as a flat block on ASAP7 at 850 MHz. It answers a load
hit in five cycles, takes at most one 256-bit load or store per cycle (27.2
GB/s on hits), fetches lines over a 128-bit AXI4 master, and lets its miss
path sleep behind clock gates under a policy set over APB4.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   protocol_models
   design_review
