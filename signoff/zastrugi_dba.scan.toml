# Chain heads and tails, written by signoff/scan_offsets.py from the chain definitions of the stitching step
