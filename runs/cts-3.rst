Clock tree 3 and global route 3: three history channels, not taken
==================================================================

This run tried a history band with three channels in place of two pair channels: banks 0 and 1
with pins east, banks 2 and 3 with pins west, channels of 150, 220 and 150 um, so that nets
between channels cross at most one bank. It ran on a copy of commit e3d18f3 with only
``flow/macros.tcl`` and the floorplan check's pin-side item changed.

.. code-block:: text

   cts_repair: after repair, slow setup WNS -2.693 ns, fast hold WNS -3.841 ns
   Metal2          459187        183430           39.95%             0 /  0 /  0
   Metal3          916228        325337           35.51%             2 /  0 / 51
   Metal4         1133593        233943           20.64%             0 /  1 / 81
   Metal5         1597912        138549            8.67%             2 /  0 / 360
   Total          4106920        881259           21.46%             4 /  1 / 492
   [INFO GRT-0018] Total wirelength: 8432172 um

Global route ended with 492 overflows against 271 in run cts-2, and 8.43 m of wire against 7.79.
The overflow moved rather than fell: over bank 2 still, and now also on the phase CORDIC's angle
nets and the lane 2 nets in the southeast. The pair channels of the plan stay. (The fast hold
figure above is the flow's two-corner session, which mixes the forwarded clock's corners.)
