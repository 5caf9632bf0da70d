Neuron numerics
===============

Each lane integrates its 256 neurons once a step (0.1 ms) with second-order Runge-Kutta (Heun) in 24-bit fixed point.
The reference is ``model/nsc_neuron.py``. Its function ``update_neuron`` gives the state and crossing time of one
neuron, and the RTL in ``rtl/nsc_integrator.sv`` matches it bit for bit. This page states every rule that the model
and the RTL share, so you can check either against it.

Formats
-------

All values are two's complement unless stated. A state value in millivolts has 14 fraction bits, so 1 mV is 16384.

==================  =====  ===============  =========================================================
Quantity            Bits   LSB              Notes
==================  =====  ===============  =========================================================
v                   24     2^-14 mV         membrane potential
u (Izhikevich)      24     2^-14 mV         stores h * u, in mV a step
w (AdEx)            24     2^-14 mV         stores h * w / C, in mV a step
ring current I      16     2^-6 mV a step   enters as I << 8, so it adds to v directly
coefficient         24     2^-20            dimensionless factors (k1, ka, kb, kl)
k2                  24     2^-26 per mV     Izhikevich square term
ke                  24     2^-22 mV         AdEx exponential gain
table value E       24     2^-12            unsigned, below 2^21
crossing time f     8      1/256 step       from the interpolator
==================  =====  ===============  =========================================================

The state word is ``{13'b0, population[2:0], u[23:0], v[23:0]}`` with ``v`` in bits 23 to 0.

Arithmetic rules
----------------

The following operators define every equation below.

* ``mul(a, b)`` is the multiplier result: the 48-bit product ``a * b`` shifted right arithmetically by 20 bits
  (floor) and saturated to 24 bits. Operands are 24-bit signed.
* ``sat(x)`` clamps an integer to the 24-bit signed range, -8388608 to 8388607.
* ``>>`` is an arithmetic right shift (floor toward minus infinity).
* Every sum is exact unless ``sat`` is written. The increments ``dv`` stay exact (at most 27 bits) until they are
  used, and the increments ``du`` are already 24 bits because they come from ``mul``.

Model equations
---------------

Bit 0 of parameter 9 selects the model. One evaluation ``F(v, u)`` gives the increments ``(dv, du)`` for one step.

Izhikevich (bit 0 = 0)::

    s  = sat(mul(k2, v) + k1)
    dv = mul(s, v) + k0 - u + (I << 8)
    du = mul(ka, sat(mul(kb, v) - u))

AdEx (bit 0 = 1), with ``E`` from the exponential table::

    dv = mul(kl, sat(el - v)) + mul(ke, E(v)) - w + (I << 8)
    dw = mul(ka, sat(mul(kb, sat(v - el)) - w))

Both recovery equations have the form ``ka * (kb * (v - origin) - u)``, with origin 0 for Izhikevich and ``el`` for
AdEx. The AdEx recovery therefore uses ``ka = h / tau_w`` and ``kb = h * a / C``.

Normal update
-------------

One step from ``(v, u)`` with current ``I``::

    (dv1, du1) = F(v, u)
    v1 = sat(v + dv1)
    u1 = sat(u + du1)
    (dv2, du2) = F(v1, u1)
    v_new = sat((2*v + dv1 + dv2) >> 1)
    u_new = sat((2*u + du1 + du2) >> 1)

The current ``I`` is the ring slot read and cleared for this step, and it enters both evaluations.

Threshold crossing
------------------

A neuron crosses when ``v >= vpeak`` at the start of the step, or when ``v < vpeak <= v_new``. The lane then sends one
request to the shared interpolator.

=================================  =================  =====================
Case                               Numerator          Denominator
=================================  =================  =====================
``v >= vpeak`` at the start        0                  1
``v < vpeak <= v_new``             ``vpeak - v``      ``v_new - v``
=================================  =================  =====================

Both operands are unsigned 24-bit values. The interpolator returns ``f = floor(256 * numerator / denominator)``, and
255 when the numerator is not smaller than the denominator. The crossing time is ``f``. Crossings leave the lane in
the order of their neurons, and each crossing time follows its crossing start.

Interpolator
------------

The four lanes share one interpolator (``rtl/nsc_interpolator.sv``). It takes one request a cycle in round robin and
returns the fraction to the requesting lane exactly 3 cycles after it was accepted. The result is exact for every
operand pair, so the model's ``interpolate`` is a plain integer division with the clamp, and a denominator of 0 gives
255.

The quotient is formed by radix-2 SRT division with a carry-save partial remainder, so that no step waits for a carry
to propagate across the operand width. The denominator is first shifted left until bit 23 is set, and the numerator is
shifted by the same amount, which leaves the quotient unchanged. Each step then looks only at the top four bits of the
remainder pair to choose a digit of -1, 0 or 1, and adds the shifted divisor in carry-save form. The quotient and the
quotient minus one are built as the digits arrive. After the eighth digit the sign of the full remainder selects one
of them, and the clamp overrides both.

=====  ===================================================  ==========================
Cycle  Work                                                 Registered
=====  ===================================================  ==========================
0      grant, operand select, clamp test, normalization,    remainder pair, divisor,
       digits 1 and 2                                       two quotient bits
1      digits 3 to 6                                        remainder pair, divisor,
                                                            six quotient bits
2      digits 7 and 8, remainder sign, quotient select,     ``result_fraction``,
       clamp                                                ``result_valid``
=====  ===================================================  ==========================

The partial remainder ``W`` stays within ``[-divisor, divisor)``. The digit is 1 when the 4-bit sum of the top bits
(bits 25 to 22 of both vectors) is not negative, 0 when it is -1 and -1 when it is lower, so the remainder pair needs
26 bits.

``tests/unit/run_interpolator.sh`` checks the interpolator on its own. It writes about 8,500 operand pairs with their
results from the model into the build folder and runs ``tests/unit/nsc_interpolator_tb.sv`` in Icarus Verilog. The
pairs include a numerator of 0, a numerator of ``denominator - 1``, every power of two as denominator with its
neighbours, quotients exactly on and just below a multiple of 1/256, and clamped pairs. The testbench spreads them over
the four ports, with all four ports requesting in the same cycle for a third of the run, and it checks the round-robin
grant, the 3-cycle latency, the lane of every result and every fraction.

Reset and rest of the step
--------------------------

After a crossing, the state is reset at the crossing and the rest of the step is integrated with each increment scaled
by ``g = (256 - f) / 256``. In the operators, ``G = (256 - f) << 12`` and ``F8 = f << 12``::

    u_r = sat(u + d + mul(sat(u_new - u), F8))
    v_r = c
    (dv1, du1) = F(v_r, u_r)
    v1 = sat(v_r + mul(G, sat(dv1)))
    u1 = sat(u_r + mul(G, du1))
    (dv2, du2) = F(v1, u1)
    v_out = sat(v_r + mul(G, sat((dv1 + dv2) >> 1)))
    u_out = sat(u_r + mul(G, sat((du1 + du2) >> 1)))

Here ``u`` and ``u_new`` are the values before and after the normal update, ``c`` and ``d`` are parameters 6 and 7
(``vr`` and ``b`` for AdEx). The threshold is not tested again in the same step. A neuron that ends the step at or
above ``vpeak`` crosses with ``f = 0`` at the start of the next step. With ``f = 0`` the rest of the step equals a
normal update from the reset state, except that ``dv1`` and ``dv2`` are saturated before the scaling.

Exponential table
-----------------

The table has 256 entries. Entry ``i`` is ``round(4096 * exp((i - 160) / 16 + 1/32))``, which gives 0 for the lowest
entries and 1601604 for entry 255. The index is::

    i = clamp(((v - vt) >> (s + 10)) + 160, 0, 255)

where ``s`` is bits 4 to 1 of parameter 9. The argument ``(v - vt) / 2^s`` is therefore in units of the slope factor
``DeltaT = 2^s`` mV, and the table covers arguments from -10 to 6 in steps of 1/16. ``model/gen_exp_table.py`` writes
``rtl/nsc_exp_table.sv`` from the model's table.

Parameters
----------

Each population has ten 24-bit parameters at indexes 0 to 9 of the parameter bank. A lane loads the ten parameters of
a population when its next neuron belongs to a population other than the one it holds, and at the first neuron of
every step. A parameter written over SPI therefore takes effect at the next step at the latest.

=====  ===================  ============  ===================  ============
Index  Izhikevich           LSB           AdEx                 LSB
=====  ===================  ============  ===================  ============
0      k2 = h * 0.04        2^-26 / mV    kl = h * gL / C      2^-20
1      k1 = h * 5           2^-20         el                   2^-14 mV
2      k0 = h * 140         2^-14 mV      ke = kl * DeltaT     2^-22 mV
3      ka = h * a           2^-20         ka = h / tau_w       2^-20
4      kb = h * b           2^-20         kb = h * a / C       2^-20
5      vpeak                2^-14 mV      vpeak                2^-14 mV
6      c                    2^-14 mV      vr                   2^-14 mV
7      d, stored as h * d   2^-14 mV      b, as h * b / C      2^-14 mV
8      not used             none          vt                   2^-14 mV
9      config               bits          config               bits
=====  ===================  ============  ===================  ============

The config word holds the model in bit 0 and the AdEx slope shift ``s`` in bits 4 to 1. Other bits are ignored. The
functions ``izhikevich_parameters`` and ``adex_parameters`` in the model turn physical values (mV, ms, pF, nS, pA) into
these words. For the usual regular-spiking Izhikevich cell the words are k2 = 268435, k1 = 524288, k0 = 229376,
ka = 2097 and kb = 20972.

Weight split
------------

The delivery path uses ``split_weight`` of the model. A synapse with weight ``W`` and delay code ``D`` from a crossing at
time ``t`` arrives at ``a = t + 32 * D`` (1/256 step). With ``k = a >> 8`` and ``fa = a & 255``, the late slot gets
``(W * fa) >> 8`` and the early slot ``(step + k) mod 8`` gets the rest of ``W``. The entry is empty when ``W = 0`` or
``D`` is outside 8 to 48. Ring adds saturate to 16 bits (``ring_add``).

Integrator timing
-----------------

Each multiplier has one engine, which holds three banks of per-neuron registers, one saturating adder on each of
the operand, membrane, recovery and product paths, and the exponential table. A schedule table, indexed by the job
type and the age of the job, selects the operands and destinations in every cycle. A product is ready three cycles
after its operands are selected. A normal job issues its eight multiplies at cycles 0, 2, 3, 6, 7, 9, 12 and 13 after
its start and is finished after cycle 16. A rest-of-step job issues its 13 multiplies at cycles 0, 2, 3, 6, 7, 9, 11,
12, 13, 14, 16, 19 and 20 and is finished after cycle 23.

Every job leaves cycles 1, 4 and 5 after its start free and issues its last multiplies in those cycles after its
own slot, which is 8 cycles for a normal job and 15 for a rest job. A new job starts exactly at the end of the slot
of the previous one, or at least six cycles later. Each multiplier is therefore busy in every cycle while jobs follow
each other, whatever their types. The rest slot holds two idle cycles because the chain of dependent multiplies
after the crossing does not fit into 13 cycles.

A neuron keeps its bank from the start of its normal job until its state word is written back, through the
interpolator request and the rest of the step when it crosses. An engine starts a ready rest job before a new
neuron, and a new neuron only into a free bank. A stall at the interpolator or at the row reader therefore delays
starts and never changes a result. The lane starts a new neuron only while ``source_room`` is high, and it sends a
crossing start at most every second cycle and only when ``source_room`` was high in the cycle before. The parameter
cache is reloaded only when every bank is free. ``integrate_done`` is low from the cycle after ``step_start`` until
the last of the 256 write-backs has reached the state bank.

=================================================  ================  ================
Figure (unit testbench)                            M = 1             M = 2
=================================================  ================  ================
Step of one population, no crossing                2,080 cycles      1,165 cycles
Step of one population, every neuron crosses       5,996 cycles      3,023 cycles
``numeric_burst``, 241 crossings, mixed            8,023 cycles      5,883 cycles
=================================================  ================  ================

A normal update takes 8 / M cycles. A crossing adds 15 cycles at M = 1 and 7.5 to 8 cycles at M = 2, because at
M = 2 a rest job holds one engine for its 15-cycle slot. A lone crossing then adds 8 cycles, two in a row add 7.5
each and 64 in a row add 8.0 each. The mixed burst takes longer because its neurons change population often, and
each change waits until every bank is free before the cache is reloaded.

Verification
------------

``tests/unit/run_numeric.sh`` regenerates the table and the vectors, writes three single-population cases from the
model into its build folder (no crossing, every Izhikevich neuron crossing, every AdEx neuron crossing), then runs
``tests/unit/nsc_integrator_tb.sv`` in Icarus Verilog on all five cases with one and two multipliers. The testbench drives the integrator with a state bank, a ring that
returns each current a fixed four cycles after the clear, a parameter bank and the real interpolator, whose other three
ports carry random requests that are checked too. It compares every written state word, every crossing start and
every crossing time with the vectors of ``model/gen_numeric_cases.py`` in ``tests/cases/numeric_mixed`` and
``tests/cases/numeric_burst``. The mixed case holds eight populations (two with random parameter words that drive the
values into saturation), neurons whose population changes from one to the next, extreme and negative currents, and
random low ``source_room``.
