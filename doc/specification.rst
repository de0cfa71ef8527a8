..  ==========================================================================
..  specification.rst : Rockling-CAU design specification
..  ==========================================================================

==========================
Rockling-CAU Specification
==========================

1. Design
=========

Rockling-CAU is the ray-query candidate attribute unit of a shader core. When
the traversal unit returns a candidate hit for a lane, the block stores the
candidate's fixed fields in a per-lane attribute store. When the shader's
field-demand mask asks for object-space fields, it fetches the instance's
world-to-object matrix and, where barycentrics are asked for, the triangle's
vertices, transforms the ray to object space and recomputes the barycentrics
in FP32 with one reciprocal. Query-get instructions then read one field for a
warp in four beats.

The block is one flat ASAP7 partition named ``cau``, clocked at 943 ps, with
12 SRAM macros. Its ports, registers and the outcome of every conflict are
given in the interface document (Rockling-CAU Interface). This document gives
the units, the arithmetic, the pipelines, the floorplan and the clocking.

2. Units
========

Table 1 lists the units. Each module is in a file of its own name under
``rtl/``.

Table 1. Units.

=========================  =====================================================
Module                     Function
=========================  =====================================================
``cau``                    top level
``cau_intake``             input register and skid buffer, lane pending bits,
                           matrix tag lookup, fixed-field writes
``cau_pending``            64-entry ray store and in-order issue queue
``cau_mem_port``           request arbiter, credits, tags, return capture,
                           vertex buffer, matrix fill staging
``cau_matrix_cache``       tag array, valid bits, two matrix data macros
``cau_fp_seq``             static schedule over the FMA pipes
``cau_fma``                one pipelined FP32 fused multiply-add
``cau_recip``              FP32 reciprocal and the two scaling multiplies
``cau_operand_file``       operand contexts of the candidates in flight
``cau_attr_store``         eight banks, write queues and read/write arbitration
``cau_attr_bank``          one bank with its write queue
``cau_query``              request register, pending check, beat sequencer,
                           response registers
``cau_ahb_slave``          AHB-Lite slave in the fabric domain
``cau_regs``               registers in the core domain
``cau_sram_*``             SRAM wrappers
``cau_clock_gate``         clock gate wrapper
``cau_sync``               two-stage synchronizer wrapper
``cau_reset_sync``         reset synchronizer wrapper
=========================  =====================================================

4. Arithmetic
=============

4.1 Number format
-----------------

Every value is IEEE-754 binary32. The operations below differ from IEEE-754 in
three ways, which the reference model reproduces bit for bit:

* an input with a zero exponent field and a non-zero fraction (a subnormal) is
  read as a zero of the same sign;
* a finite result is rounded to a 24-bit significand, to nearest with ties to
  even, with an unbounded exponent range. If the magnitude of the rounded value
  is below 2^-126 the result is a zero with the sign of the exact result. If it
  is 2^128 or more the result is an infinity of that sign;
* every NaN result is the canonical NaN 0x7FC00000, whatever the inputs.

4.2 Operations
--------------

``fma(a, b, c)`` is the exactly computed ``a * b + c``, rounded once as in
section 4.1. Its special cases are those of IEEE-754 fusedMultiplyAdd: a NaN
input, ``0 * inf`` and an infinite product added to an infinity of the other
sign give NaN. An exactly zero sum of a zero product and a zero ``c`` is -0
only when both are -0. Any other exactly zero sum is +0.

``-x`` flips the sign bit of ``x``. ``mul(a, b)`` is ``fma(a, b, -0)``, which
equals the correctly rounded product.

``recip(x)`` is the correctly rounded ``1 / x``, rounded as in section 4.1,
with ``recip(+-0) = +-inf``, ``recip(+-inf) = +-0`` and ``recip(NaN) = NaN``.

4.3 The 48 operations
---------------------

The inputs are the matrix ``W`` (rows r of 0 to 2, columns c of 0 to 3, with
the translation in column 3), the world ray origin ``o`` and direction ``d``,
and the vertices ``v0``, ``v1`` and ``v2``. Components are named x, y and z,
and k stands for each of them. The operations are given in Table 4, in a
dependence order. The sequencer may run independent operations in any order,
and every result equals the one computed here.

Table 4. Operations of a computed candidate.

==========================================================  =====
Operation                                                   Count
==========================================================  =====
``a_r = fma(W[r][0], o.x, W[r][3])``                        3
``b_r = fma(W[r][1], o.y, a_r)``                            3
``O_r = fma(W[r][2], o.z, b_r)`` (object origin, r = x,y,z) 3
``e_r = fma(W[r][0], d.x, -0)``                             3
``f_r = fma(W[r][1], d.y, e_r)``                            3
``D_r = fma(W[r][2], d.z, f_r)`` (object direction)         3
``E1_k = fma(v1.k, 1.0, -v0.k)``                            3
``E2_k = fma(v2.k, 1.0, -v0.k)``                            3
``S_k = fma(O_k, 1.0, -v0.k)``                              3
``gx = fma(D_z, E2_y, -0)``, ``P_x = fma(D_y, E2_z, -gx)``  2
``gy = fma(D_x, E2_z, -0)``, ``P_y = fma(D_z, E2_x, -gy)``  2
``gz = fma(D_y, E2_x, -0)``, ``P_z = fma(D_x, E2_y, -gz)``  2
``hx = fma(S_z, E1_y, -0)``, ``Q_x = fma(S_y, E1_z, -hx)``  2
``hy = fma(S_x, E1_z, -0)``, ``Q_y = fma(S_z, E1_x, -hy)``  2
``hz = fma(S_y, E1_x, -0)``, ``Q_z = fma(S_x, E1_y, -hz)``  2
``i = fma(E1_x, P_x, -0)``, ``j = fma(E1_y, P_y, i)``,      3
``det = fma(E1_z, P_z, j)``
``m = fma(S_x, P_x, -0)``, ``n = fma(S_y, P_y, m)``,        3
``unum = fma(S_z, P_z, n)``
``p = fma(D_x, Q_x, -0)``, ``q = fma(D_y, Q_y, p)``,        3
``vnum = fma(D_z, Q_z, q)``
**total on the FMA pipes**                                  48
==========================================================  =====

The reciprocal unit then computes ``r = recip(det)``, ``u = mul(unum, r)`` and
``v = mul(vnum, r)``. The candidate writes fields 6 to 15 as
``O_x, O_y, O_z, D_x, D_y, D_z, u, v, det`` and the status word of the
interface document, Table 3. ``det_zero`` is set when ``det`` is +0 or -0.

When vertices are not fetched, every coordinate of ``v0``, ``v1`` and ``v2`` is
+0 and the operations run unchanged.
