Load queue
==========

The address-indexed load queue of a server core, in eight hardened banks on ASAP7 at 800 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   register_map
   design_review
   model_checking
   integration
   release_notes
