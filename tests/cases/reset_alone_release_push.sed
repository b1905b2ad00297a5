# The core pushes releases while the fabric side flushes its pointer
s/assign release_push = release_valid & core_ready;/assign release_push = release_valid;/
