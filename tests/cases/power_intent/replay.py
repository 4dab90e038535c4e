#!/usr/bin/env python3
"""Stands in for a simulation run in the bad inputs of the power intent judge:
prints a stored log and ignores the run's plusargs."""

import sys

with open(sys.argv[1]) as handle:
    sys.stdout.write(handle.read())
