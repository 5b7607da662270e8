[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 30
cover: mode cover
cover: depth 60
multiclock on

[engines]
smtbmc yices

[script]
read_slang sync_bit.v lane_wrlat_sync.v wrlat_sync_check.sv --top wrlat_sync_check
prep -top wrlat_sync_check

[files]
sync_bit.v
../../rtl/lane/lane_wrlat_sync.v
wrlat_sync_check.sv
