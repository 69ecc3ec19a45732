First synthesis of the top
==========================

The top is synthesized with ``ssv_head`` as a black box and the two
display-list SRAMs by their Liberty. It mapped 11,441 logic cells, inside
the planned 12,000:

.. code-block:: text

   buffers            48
   ties                2
   flops            2915
   delay cells        44
   macros              2
   blocks              4
   other logic      8482
   logic cells     11441

The 44 delay cells are the wrappers' stagger chains, kept as instantiated.

The first floorplan of the top stopped while reading the netlist:

.. code-block:: text

   [ERROR STA-0171] build/top/synth.v line 73544, syntax error

The RTL front end attaches the black box's parameters to each instance
(``SLOT_BITS``, ``SPAN_WIDTH`` and a generate index ``j``), and OpenROAD's
Verilog reader takes no parameters. The top instantiates the heads with
their defaults, so synthesis now drops the parameter list of every black
box instance from the netlist after writing it. Note that the netlist showed
``SPAN_WIDTH`` at its RTL default of 8, where the plan names 16.
