Westbury-BCI
============

Westbury-BCI is a perspective-correct FP32 attribute interpolator for a
GPU pixel front end, hardened on ASAP7 at 1.125 GHz (888 ps at SS, 0.63 V,
100 C). Eight identical tiles, one pixel each, sit in a row above a strip
that holds the quad queue, six 256x32 coefficient SRAMs, the feeder, the
result deskew, two 64x256 output SRAMs and the register port.

Status: work in progress. Not signed off.
