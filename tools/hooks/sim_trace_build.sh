#!/bin/sh
exec "${SIM:-poppy}" verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -j "${SIM_THREADS:-2}" "$@"
