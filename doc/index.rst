.. ----------------------------------------------------------------------------
.. index.rst
.. Table of the block documents
.. ----------------------------------------------------------------------------

===========================
Storage Allocator Documents
===========================

The storage allocator's specification, interface, design review,
integration notes and rule report are the following documents.

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   integration
   rules
