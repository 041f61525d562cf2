#!/bin/sh
exec "${SIM:-poppy}" sim -nospecify --threads "${SIM_THREADS:-2}" "$@"
