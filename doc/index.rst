Massasauga-RCE
==============

Massasauga-RCE is the remote-read combining engine that sits at each router
endpoint of the graph-analytics accelerator. It merges word reads from four
cores to one read per address and delivers the response to every waiter. It is
built in ASAP7 at 1.125 GHz as eight combining tiles under a shared top.

.. toctree::
   :maxdepth: 2

   plan
   interface
   microarchitecture
   floorplan
   constraints
   protocol_model
   verification
   design_review
   integration
   ir_report
