#!/bin/bash
# Induction proof of a mutant with the patch banks modelled
# usage: prove_banks.sh NAME [BUILD]
PROOF_CUTS=banks PROOF_TAG=prove_banks exec "$(dirname "$0")/prove_induct.sh" "$@"
