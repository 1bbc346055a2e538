Sixth sign-off runs of the tile
===============================

The runs were made with version 1.6d of the sign-off command on the fourth routed tile, built
again from a clean checkout of ``dbf4f70`` (RTL of ``0e93812``) by ``make layout-bank`` and
``make layout-tile``. The rebuilt tile's final corner report equals the fourth tile's (setup
-160.4 ps at SS, hold +5.1 ps at FF, ``final_corners.txt``). Excerpts are copied from the
command's output and its reports.

Crossings with the narrowed bank response entry
-----------------------------------------------

The static entry of the tile's configuration named ``u_bank*.rsp_flit``, which the command
reads as every bit of each bank's 288-bit response bus, so every response bit into the response
switch's output registers was exempt, not only the seven reserved header bits that its reason
covers. From ``ad081ba`` it names ``u_bank*.rsp_flit[25]`` to ``u_bank*.rsp_flit[31]``.
``signoff run signoff/tile.toml -j 4 --only crossings``, in its own folder::

    PASS  crossings    7 of 7 items passed, 423 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a
            [[crossing]] names it
            note: listed with a reason, and not verified: static/u_bank*.rsp_flit[25]

``crossings/crossings.tsv`` holds 505 crossings in ``func``, and ``unlisted/func`` found none
without an entry. The static entry took 112 of them, bits 25 to 31 of each of the four banks
into each of the four output flit registers, 16 for each bit. No other bank response bit reads
as asynchronous at the tile, so the bank's SS view, which the check reads, carries an arc for
each of them. The item's name in the report shows only the entry's first name.

=======================================  ==============================  ====================
entry                                    bank bits exempt                crossings matched
=======================================  ==============================  ====================
``u_bank*.rsp_flit`` (before)            4 x 288                         not recorded
``u_bank*.rsp_flit[25]`` to ``[31]``     4 x 7                           112
=======================================  ==============================  ====================
