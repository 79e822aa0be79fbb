Run 6: TAPS 5 and the fanout of the term generator's P5 operands
================================================================

With ``TAPS`` set to 5 the placed design missed ``core_clk`` by 55.6 ps at 11
ends, all in the term generator's P5 products. Each bit of the registered
operands ``c`` and ``d`` fed two 18 x 9 products, so ``p5_c[2]`` drove 48
partial-product gates through two weak fanout buffers, and the path lost
about 300 ps before its first adder::

     7    5.8   31.8   58.0   58.0 ^ u_term_gen.p5_c[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    24   14.3   66.5   41.5   99.5 v _71116_/Y (INVx2_ASAP7_75t_L)
    16    9.5   58.3   73.0  172.5 v fanout2269/Y (BUFx2_ASAP7_75t_R)
    ...
    24   16.1  126.8   92.7  334.6 ^ fanout2523/Y (BUFx2_ASAP7_75t_R)
    ...
                                 -55.6   slack (VIOLATED)

The placement repair (limited to a few cells) found no move. The RTL now keeps
one copy of ``c`` and ``d`` for each factor of ``s`` (``p5_c_sr``,
``p5_c_si``, ``p5_d_sr``, ``p5_d_si``), which halves their fanout for 32 more
flip-flops. Every bench run passes on the changed RTL.

=============================  =============  ===========
figure (placed, SS)            before         after
=============================  =============  ===========
core_clk WNS / TNS (ps)        -55.6 / -218   +26.8 / 0
core_clk failing ends          11             0
dfe_clk WNS (ps)               +474.7         +451.5
ring_clk WNS (ps)              +502.2         +628.5
worst hold, ideal clocks (ps)  -7.8           -6.0
=============================  =============  ===========

Synthesis alone still estimates ``core_clk`` at -126 ps (its worst path a FIR
product, ``u_fir.p10_hi[3][6]`` to ``u_fir.p11_nim_hi[3][21]``); the
estimate counts longer wires and less repair than placement gives, so the
placed figure is the one that counts. Hold is repaired after the clock tree.
