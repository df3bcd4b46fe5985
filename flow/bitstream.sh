#!/usr/bin/env bash
# Bitstream from a routed configuration
set -euo pipefail

config=${1:?usage: flow/bitstream.sh <routed config> <bitstream>}
bitstream=${2:?usage: flow/bitstream.sh <routed config> <bitstream>}

echo "bitstream: packing $config"
ecppack --compress --input "$config" --bit "$bitstream"
echo "bitstream: $bitstream"
