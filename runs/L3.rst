.. ==================================================================
.. L3.rst
.. Lane run L3: placement blockages over the halos
.. ==================================================================

=========================================
L3: placement blockages over the halos
=========================================

1 Observation
=============

On the database after global placement, the floorplan check found cells
inside every SRAM's 10 um halo, although no row lies there:

.. code-block:: text

   FLOORPLAN FAIL keep-out of g_stream\[0\].u_neighbour.u_row_store.u_macro: 0 rows, 114 cells inside
   FLOORPLAN FAIL keep-out of u_parent_store.u_parent_store.u_macro: 0 rows, 222 cells inside

2 Trial
=======

L3 added a hard placement blockage over each macro and its halo before
placement. The counts stayed 114, 113 and 222, and the placed timing was
unchanged (+0.589 ns, 25,030 cells, 51.3%). The cells inside are
``sg13g2_tielo`` and ``sg13g2_tiehi`` cells that the floorplan's tie repair
puts beside each tied SRAM pin (``A_BM``, ``A_DLY`` and the BIST inputs),
before any placement. Detailed placement moves all of them out: the L2
and L3 placed databases have no cell in a halo.

3 Decision
==========

The blockages were taken out again, since they changed nothing. The check
holds rows to the keep-outs at every stage and cells only once they are
legalized (``--stage gpl`` for the CI database).

The placed lane holds 3,448 tie cells (3,150 ``sg13g2_tiehi``, 298
``sg13g2_tielo``, 25,000 um2). Most tie the reset pin of a register that
has no reset in the RTL, since every flop of the kit has one, and about 450
hold the SRAMs' constant pins. Shared ties would save that area and the
crowding at the SRAM pin edges.
