Cycle Tn counts from the edge T0 at which ``disp_load`` loads the tile input
register. In the tables, "written at Tn" means that a register loads at edge
Tn, and "read in Tn" means that its value is used in the cycle that starts at
edge Tn and ends at edge Tn+1. A tile given two tones that are not a multiple
of 6 cycles apart will corrupt both.

Each complex multiplier (``thp_cmul``) is 16 x 12 bits with two register
stages. We split every coefficient into a signed high half times 64 and an
unsigned low half, so the first stage holds eight 16 x 6 products and the
second stage adds them into the real and imaginary parts (29 bits each). A
third stage then either subtracts, rounds and wraps (``thp_line_update``) or
rounds and saturates (``thp_gain_scale``). A product issued in Tn is in the
multiplier output register at Tn+2 and reaches its destination register at
Tn+3, so one link of the line chain is 3 cycles.

- u0 is written at T1, straight from the input register.
- u1 is written at T4, u2 at T7 and u3 at T10.
- y1 is written at T8, y0 at T9 and y2 at T12.
- y3 goes straight into the result register at T13.

The multiplier operands and every register load are selected by the stage
valid bits (``stage_valid[12:0]``, bit n high in Tn). Because every product
and every third-stage operation has its own slot modulo 6, at most one select
of each multiplexer is high in any cycle, so the multiplexers are plain
AND-OR trees with no priority.

The feedback path works modulo 2^26, since only bits 25:10 of the rounded sum
survive the wrap. Each line starts from its input point shifted by 10 with the
rounding constant 2^9 already in bit 9, so the partial sums carry the rounding
and the last subtraction gives the rounded value directly. The gain path keeps
all 29 bits of the product until it saturates.

With the default of two multipliers, multiplier 0 leaves slot 3 free and
multiplier 1 leaves slot 0 free.

.. table:: Multiplier slots, ``MULTIPLIERS`` = 2

   ========== ===== ===== ============ ================== ==============
   Multiplier Issue Slot  Product      Operands read      Product ready
   ========== ===== ===== ============ ================== ==============
   0          T1    1     b10 u0       ``t0_coef``, u0    T3
   0          T2    2     b20 u0       ``t0_coef``, u0    T4
   0          T4    4     b21 u1       ``t0_coef``, u1    T6
   0          T5    5     b31 u1       ``t0_coef``, u1    T7
   0          T6    0     g0 u0        ``t6_g0``, u0      T8
   1          T2    2     b30 u0       ``t0_coef``, u0    T4
   1          T5    5     g1 u1        ``t0_coef``, u1    T7
   1          T7    1     b32 u2       ``t6_b32``, u2     T9
   1          T9    3     g2 u2        ``t6_g2``, u2      T11
   1          T10   4     g3 u3        ``t6_g3``, u3      T12
   ========== ===== ===== ============ ================== ==============

With ``MULTIPLIERS`` = 3, multipliers 0 and 1 form the feedback products and
multiplier 2 forms the four gain products. We issue g0 u0 at T6 and g2 u2 at
T9, as with two multipliers. An earlier g0 u0 (at T2) would put y0 in its
register at T5, and y0 would then have to stay there until T12, which is
longer than the 6 cycles before the next tone overwrites it. Keeping the gain
issue cycles unchanged also keeps every u and y register at the same cycles for
both values of the parameter.

.. table:: Multiplier slots, ``MULTIPLIERS`` = 3

   ========== ===== ===== ============ ================== ==============
   Multiplier Issue Slot  Product      Operands read      Product ready
   ========== ===== ===== ============ ================== ==============
   0          T1    1     b10 u0       ``t0_coef``, u0    T3
   0          T2    2     b20 u0       ``t0_coef``, u0    T4
   0          T4    4     b21 u1       ``t0_coef``, u1    T6
   0          T5    5     b31 u1       ``t0_coef``, u1    T7
   1          T2    2     b30 u0       ``t0_coef``, u0    T4
   1          T7    1     b32 u2       ``t6_b32``, u2     T9
   2          T5    5     g1 u1        ``t0_coef``, u1    T7
   2          T6    0     g0 u0        ``t6_g0``, u0      T8
   2          T9    3     g2 u2        ``t6_g2``, u2      T11
   2          T10   4     g3 u3        ``t6_g3``, u3      T12
   ========== ===== ===== ============ ================== ==============

The third stage has two line updates and one gain scaler, shared between
lines. Their slots are the same for both values of ``MULTIPLIERS``, and each
unit uses a slot modulo 6 only once.

.. table:: Third-stage slots

   ============= ====== ===== ==================================== ==================
   Unit          Read   Slot  Operation                            Written
   ============= ====== ===== ==================================== ==================
   ``u_update0`` T3     3     x1 - b10 u0, wrap to w1              ``u1`` at T4
   ``u_update0`` T4     4     x2 - b20 u0                          ``partial2`` at T5
   ``u_update0`` T6     0     ``partial2`` - b21 u1, wrap to w2    ``u2`` at T7
   ``u_update0`` T7     1     ``partial3`` - b31 u1                ``partial3`` at T8
   ``u_update1`` T4     4     x3 - b30 u0                          ``partial3`` at T5
   ``u_update1`` T9     3     ``partial3`` - b32 u2, wrap to w3    ``u3`` at T10
   ``u_gain``    T7     1     g1 u1, round and saturate            ``y1`` at T8
   ``u_gain``    T8     2     g0 u0, round and saturate            ``y0`` at T9
   ``u_gain``    T11    5     g2 u2, round and saturate            ``y2`` at T12
   ``u_gain``    T12    0     g3 u3, round and saturate            ``res_point`` at T13
   ============= ====== ===== ==================================== ==================

``u_update0`` takes its products from multiplier 0 and ``u_update1`` from
multiplier 1. With two multipliers ``u_gain`` takes multiplier 0 in T8 and
multiplier 1 otherwise. With three it takes multiplier 2.

Every field that is read in T6 or later is copied into a ``t6_`` register at
T6. The points x2 and x3 need no copy, because they enter the partial sums at
T5. The lifetime table holds for both values of ``MULTIPLIERS``, and its last
column counts the cycles from write to last read, which must not exceed 6.

.. table:: Register lifetimes

   ====================================== =========================== ======= ========= ======
   Value                                  Register                    Written Last read Cycles
   ====================================== =========================== ======= ========= ======
   x0, w0                                 ``t0_point``,               T0      T0        1
                                          ``t0_coef``
   x1, w1                                 ``t0_point``,               T0      T3        4
                                          ``t0_coef``
   x2, x3                                 ``t0_point``                T0      T4        5
   b10                                    ``t0_coef``                 T0      T1        2
   b20, b30                               ``t0_coef``                 T0      T2        3
   b21                                    ``t0_coef``                 T0      T4        5
   b31, g1                                ``t0_coef``                 T0      T5        6
   b32, g0, g2, g3, w2, w3                ``t0_coef``                 T0      T5        6
   tone index                             ``t0_tone``                 T0      T5        6
   g0 copy                                ``t6_g0``                   T6      T6        1
   w2 copy                                ``t6_w2``                   T6      T6        1
   b32 copy                               ``t6_b32``                  T6      T7        2
   g2 copy                                ``t6_g2``                   T6      T9        4
   w3 copy                                ``t6_w3``                   T6      T9        4
   g3 copy                                ``t6_g3``                   T6      T10       5
   tone index copy                        ``t6_tone``                 T6      T11       6
   tone index second copy                 ``t12_tone``                T12     T12       1
   u0                                     ``u0``                      T1      T6        6
   u1                                     ``u1``                      T4      T5        2
   u2                                     ``u2``                      T7      T9        3
   u3                                     ``u3``                      T10     T10       1
   x2 2^10 + 2^9 - b20 u0                 ``partial2``                T5      T6        2
   x3 2^10 + 2^9 - b30 u0, then - b31 u1  ``partial3``                T5      T9        5
   y1                                     ``y1``                      T8      T12       5
   y0                                     ``y0``                      T9      T12       4
   y2                                     ``y2``                      T12     T12       1
   any product, first stage               ``u_mulN.product_*_high``,  issue+1 issue+1   1
                                          ``u_mulN.product_*_low``
   any product, second stage              ``u_mulN.product_i``,       issue+2 issue+2   1
                                          ``u_mulN.product_q``
   valid bit of Tn                        ``stage_valid[n]``          Tn      Tn        1
   ====================================== =========================== ======= ========= ======

``partial3`` is written twice for one tone (T5 and T8) and the table gives its
whole span. The result registers ``res_valid``, ``res_tone`` and ``res_point``
are written at T13 and are not read inside the tile. ``res_tone`` and
``res_point`` load only with ``stage_valid[12]``, so they hold the last result
while ``res_valid`` is low.

Every register group that is written once or twice per tone has a clock gate
of its own (``thp_clock_gate``) on the tile's ``clk`` pin. The gate's enable is
the stage valid bit of the cycle before the write, or ``disp_load`` for the
input register, and the group loads at every edge of its gated clock with no
hold multiplexer. The group gates take ``clk`` directly and not the root gate's
output, so there is one gate level between the ``clk`` pin and any flop.

.. table:: Register groups and clock gates

   ======== ========================== =================== ========================================== =======
   Group    Registers                  Gate                Enable                                     Written
   ======== ========================== =================== ========================================== =======
   t0       ``t0_tone``, ``t0_point``, ``u_gate_t0``       ``disp_load``                              T0
            ``t0_coef``
   t6       ``t6_tone``, ``t6_b32``,   ``u_gate_t6``       ``stage_valid[5]``                         T6
            ``t6_g0``, ``t6_g2``,
            ``t6_g3``, ``t6_w2``,
            ``t6_w3``
   t12      ``t12_tone``               ``u_gate_t12``      ``stage_valid[11]``                        T12
   u0       ``u0``                     ``u_gate_u0``       ``stage_valid[0]``                         T1
   u1       ``u1``                     ``u_gate_u1``       ``stage_valid[3]``                         T4
   u2       ``u2``                     ``u_gate_u2``       ``stage_valid[6]``                         T7
   u3       ``u3``                     ``u_gate_u3``       ``stage_valid[9]``                         T10
   partial2 ``partial2_i``,            ``u_gate_partial2`` ``stage_valid[4]``                         T5
            ``partial2_q``
   partial3 ``partial3_i``,            ``u_gate_partial3`` ``stage_valid[4]`` OR ``stage_valid[7]``   T5, T8
            ``partial3_q``
   y0       ``y0``                     ``u_gate_y0``       ``stage_valid[8]``                         T9
   y1       ``y1``                     ``u_gate_y1``       ``stage_valid[7]``                         T8
   y2       ``y2``                     ``u_gate_y2``       ``stage_valid[11]``                        T12
   result   ``res_tone``,              ``u_gate_result``   ``stage_valid[12]``                        T13
            ``res_point``
   ======== ========================== =================== ========================================== =======

A group's registers hold their value only while its gate is closed, so each
enable must be high in exactly the cycles before the edges in the last column.
``partial3`` keeps its source multiplexer, which takes the ``u_update1``
difference when ``stage_valid[4]`` is high and the ``u_update0`` difference
otherwise.

The root gate ``u_root_gate`` clocks only the registers that load in most
cycles: ``stage_valid``, the two register stages of each multiplier and
``res_valid``. Its enable is ``disp_load`` OR any stage valid bit OR
``res_valid``, so the valid pipeline is covered by its own enable. Every gate,
the root gate included, has ``scan_en`` on its test enable, so scan shift
clocks every flop. When the tile is idle every enable is low and every gate is
closed.

Every tile flop has an asynchronous reset on ``rst_n``, whichever gate clocks
it. After reset every register reads 0, the result outputs included.
