// ============================================================================
// spare_change_neutral.v  Inverter pairs of the spare exercise
// ============================================================================

// The kept middle nets hold each pair apart through mapping, which would
// otherwise join the two inverters into a wire.
module spare_change_neutral (
  input  port_band_in,
  input  staging_in,
  input  metadata_in,
  input  corner_in,
  output port_band_out,
  output staging_out,
  output metadata_out,
  output corner_out
);

  (* keep *) wire port_band_mid;
  (* keep *) wire staging_mid;
  (* keep *) wire metadata_mid;
  (* keep *) wire corner_mid;

  // Port band
  INVx1_ASAP7_75t_R u_port_band_first  (.A(port_band_in),  .Y(port_band_mid));
  INVx1_ASAP7_75t_R u_port_band_second (.A(port_band_mid), .Y(port_band_out));

  // Staging channel
  INVx1_ASAP7_75t_R u_staging_first  (.A(staging_in),  .Y(staging_mid));
  INVx1_ASAP7_75t_R u_staging_second (.A(staging_mid), .Y(staging_out));

  // Metadata channel
  INVx1_ASAP7_75t_R u_metadata_first  (.A(metadata_in),  .Y(metadata_mid));
  INVx1_ASAP7_75t_R u_metadata_second (.A(metadata_mid), .Y(metadata_out));

  // Register corner
  INVx1_ASAP7_75t_R u_corner_first  (.A(corner_in),  .Y(corner_mid));
  INVx1_ASAP7_75t_R u_corner_second (.A(corner_mid), .Y(corner_out));

endmodule
