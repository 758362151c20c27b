Lorcha-TSE
==========

Lorcha-TSE is the theta-sketch set-operation engine of the data warehouse
accelerator. It keeps 24 theta sketches and runs update, union, intersect and
dump on them at up to four items a cycle, behind two 256-bit credit links to
the NoC router. It is built in ASAP7 as the engine top ``tse_engine`` with
eight placements of the hardened slice ``tse_slice``, and it is delivered at
800 MHz and, by timing ECO, at 830 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   model_checking
   design_review
   integration
