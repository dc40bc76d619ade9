# edits on the routed database
