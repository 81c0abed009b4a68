Piopio-LZD
==========

Piopio-LZD is an eight-lane LZMA2 decompression engine on ASAP7 at 800 MHz, built as a top level and a lane partition that is placed eight times. Start with the specification, and take the port and register contract from the interface specification.

.. toctree::
   :maxdepth: 1

   specification
   interface
   model
   protocol
   decoder
   lane
   top
   flow
   technology
   floorplan
   verification
   checks
   integration
   design_review
