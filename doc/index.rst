.. ============================================================================
.. index.rst : contents of the design documents
.. ============================================================================

==========
Langur-ALN
==========

Langur-ALN is the four-band crossover aligner of the oscilloscope acquisition
ASIC, built in ASAP7. Its documents are listed below.

.. toctree::
   :maxdepth: 1

   specification
   interface
   filter
   integration
   design_review
