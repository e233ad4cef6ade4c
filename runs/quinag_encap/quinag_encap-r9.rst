quinag_encap-r9: clock gates upsized, stopped at detailed routing
================================================================

Run r9 started from the tree stage at commit 34d75a6, with the
clock gates that start a group's tree upsized to ICGx4. At the tree stage the
groups lay between -14.5 and +12.5 ps of the sites, setup was +2.9 ps at SS
and hold +10.0 ps at FF, with 3,458 hold buffers on 1,664 endpoints.

Global routing still ended at -68.5 ps at SS on the broadcast, launched by
``site_sel[2]`` at 813.2 ps and captured by ``pipe2_wr_data[209]`` at 699.1 ps.
The larger gate had removed the slew but not the cause: the broadcast queue's
gate stands in the west region, while 33 of its 267 registers, ``site_sel``
among them, sit by the sites, so that one tree spans both regions and its far
branch arrives over 100 ps late.

A gate whose registers span regions now gets a copy in each further region
(commit 385ee39). Tried from r9's placement in a scratch folder, the tree stage
gave groups within -14.0 and +12.8 ps of the sites and global routing gave
-18.9 ps of setup at SS (r9: -68.5 ps), the worst path now being the queue's
enable into a site's gate. Hold at FF read -41.0 ps at global routing on the
pointer inputs, which the routed ECO stage repairs. Run r10 takes this from the
tree stage.
