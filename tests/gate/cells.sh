#!/usr/bin/env bash
# ============================================================================
# cells.sh  Run-time copy of the kit's cell models in every flavour
# ============================================================================

set -euo pipefail

models=$1/verilog/stdcell
output=$2

for file in asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
            asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v; do
    if [[ ! -f $models/$file ]]; then
        echo "cells.sh: $models/$file not found" >&2
        exit 1
    fi
done

# The kit ships RVT models only. LVT and SLVT cells share their function, so
# each copy takes the other flavour's suffix. Flop outputs get 10 ps, so that a
# flop on a deeper branch of the zero-delay clock tree still samples the old
# value of its neighbour.
{
    for flavour in R L SL; do
        cat "$models"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
            "$models"/empty.v |
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
                -e 's/buf (QN, int_fwire_IQN);/buf #(0.01) (QN, int_fwire_IQN);/' \
                -e 's/buf (Q, int_fwire_IQ);/buf #(0.01) (Q, int_fwire_IQ);/'
    done
} > "$output.tmp"
mv "$output.tmp" "$output"
