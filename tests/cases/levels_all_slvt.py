# Every standard cell of the partition swapped for its SLVT twin, in memory only
masters = {}
for library in database.getLibs():
    for master in library.getMasters():
        masters[master.getName()] = master
for inst in block.getInsts():
    name = inst.getMaster().getName()
    for flavour in ("_75t_L", "_75t_R"):
        if name.endswith(flavour) and name[: -len(flavour)] + "_75t_SL" in masters:
            inst.swapMaster(masters[name[: -len(flavour)] + "_75t_SL"])
