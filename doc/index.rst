Urson-BRU
=========

Urson-BRU is the BVH refit unit of a GPU ray-tracing core, an ASAP7 hard macro that
recomputes the boxes of a 4-wide BVH treelet every frame.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   release
   design_review
